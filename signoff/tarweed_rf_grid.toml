# Tarweed-RF supply feed points of the 850 MHz grid in the released outline, shared by both revisions

# Feed points on the M9 straps under the bumps at each rail's worst bump offset (50 um pitch,
# 16 um pads), as the pdn stage's sweep found them and wrote them to build/pnr/feed_points.toml
[power]
mode = "func"
# VDD bumps from (11.00, 45.00) um on, every 50 um
sources.VDD = [["M9", 18.080, 45.000], ["M9", 12.080, 45.000], ["M9", 6.080, 45.000], ["M9", 18.080, 95.000], ["M9", 12.080, 95.000], ["M9", 6.080, 95.000], ["M9", 66.080, 45.000], ["M9", 60.080, 45.000], ["M9", 54.080, 45.000], ["M9", 66.080, 95.000], ["M9", 60.080, 95.000], ["M9", 54.080, 95.000], ["M9", 114.080, 45.000], ["M9", 108.080, 45.000], ["M9", 114.080, 95.000], ["M9", 108.080, 95.000]]
# VSS bumps from (7.10, 35.00) um on, every 50 um
sources.VSS = [["M9", 15.080, 35.000], ["M9", 9.080, 35.000], ["M9", 3.080, 35.000], ["M9", 15.080, 85.000], ["M9", 9.080, 85.000], ["M9", 3.080, 85.000], ["M9", 63.080, 35.000], ["M9", 57.080, 35.000], ["M9", 51.080, 35.000], ["M9", 63.080, 85.000], ["M9", 57.080, 85.000], ["M9", 51.080, 85.000], ["M9", 111.080, 35.000], ["M9", 105.080, 35.000], ["M9", 111.080, 85.000], ["M9", 105.080, 85.000]]
