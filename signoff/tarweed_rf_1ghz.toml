# Tarweed-RF sign-off settings of the 1 GHz grade, shared by the base and the packed-write revision

# scan_en in shift mode, our own budget as at 850 MHz. Its paths into the ring domain (chain 7 and the
# ring node's clock gates) are bounded by the crossing bound, one functional period, now 1,000 ps. On
# the 850 MHz layout the worst of them takes 474 ps from the pin with uncertainty and setup, and 400 ps
# is the largest round budget that leaves it the flow's 120 ps setup target under 1,000 ps.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.4]

# Feed points on the M9 straps under the bumps at each rail's worst bump offset (50 um pitch,
# 16 um pads), as the pdn stage's sweep found them and wrote them to build/fast/pnr/feed_points.toml
[power]
mode = "func"
# VDD bumps from (11.00, 0.00) um on, every 50 um
sources.VDD = [["M9", 18.080, 50.000], ["M9", 12.080, 50.000], ["M9", 6.080, 50.000], ["M9", 18.080, 100.000], ["M9", 12.080, 100.000], ["M9", 6.080, 100.000], ["M9", 66.080, 50.000], ["M9", 60.080, 50.000], ["M9", 54.080, 50.000], ["M9", 66.080, 100.000], ["M9", 60.080, 100.000], ["M9", 54.080, 100.000], ["M9", 114.080, 50.000], ["M9", 108.080, 50.000], ["M9", 114.080, 100.000], ["M9", 108.080, 100.000]]
# VSS bumps from (7.10, 35.00) um on, every 50 um
sources.VSS = [["M9", 15.080, 35.000], ["M9", 9.080, 35.000], ["M9", 3.080, 35.000], ["M9", 15.080, 85.000], ["M9", 9.080, 85.000], ["M9", 3.080, 85.000], ["M9", 63.080, 35.000], ["M9", 57.080, 35.000], ["M9", 51.080, 35.000], ["M9", 63.080, 85.000], ["M9", 57.080, 85.000], ["M9", 51.080, 85.000], ["M9", 111.080, 35.000], ["M9", 105.080, 35.000], ["M9", 111.080, 85.000], ["M9", 105.080, 85.000]]
