# Tarweed-RF supply feed points of the compact derivative's grid, shared by both revisions

# Feed points on the M9 straps under the bumps at each rail's worst bump offset (50 um pitch,
# 16 um pads), as the pdn stage's sweep found them and wrote them to build/compact/pnr/feed_points.toml
[power]
mode = "func"
# VDD bumps from (45.00, 0.00) um on, every 50 um
sources.VDD = [["M9", 48.080, 50.000], ["M9", 42.080, 50.000], ["M9", 48.080, 100.000], ["M9", 42.080, 100.000], ["M9", 102.080, 50.000], ["M9", 96.080, 50.000], ["M9", 90.080, 50.000], ["M9", 102.080, 100.000], ["M9", 96.080, 100.000], ["M9", 90.080, 100.000], ["M9", 144.080, 50.000], ["M9", 138.080, 50.000], ["M9", 144.080, 100.000], ["M9", 138.080, 100.000]]
# VSS bumps from (47.90, 47.50) um on, every 50 um
sources.VSS = [["M9", 51.080, 47.500], ["M9", 45.080, 47.500], ["M9", 51.080, 97.500], ["M9", 45.080, 97.500], ["M9", 105.080, 47.500], ["M9", 99.080, 47.500], ["M9", 93.080, 47.500], ["M9", 105.080, 97.500], ["M9", 99.080, 97.500], ["M9", 93.080, 97.500], ["M9", 147.080, 47.500], ["M9", 141.080, 47.500], ["M9", 147.080, 97.500], ["M9", 141.080, 97.500]]
