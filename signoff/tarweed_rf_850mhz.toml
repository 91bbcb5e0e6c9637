# Tarweed-RF sign-off settings of the 850 MHz grade, shared by the base and the packed-write revision

# scan_en is left free in shift mode so that the clock gates pass the clock (see the constraints), which
# makes it a timed input there. Our own budget, since the specification sets none: 500 ps, the scan
# ports' functional budget rather than their 2.5 ns, because scan_en also reaches the ring domain (chain 7
# and the ring node's clock gates), where its paths stay within the 1,176 ps crossing bound.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.5]

# Feed points on the M9 straps under the bumps at each rail's worst bump offset (50 um pitch,
# 16 um pads), as the pdn stage's sweep found them and wrote them to build/pnr/feed_points.toml
[power]
mode = "func"
# VDD bumps from (11.00, 45.00) um on, every 50 um
sources.VDD = [["M9", 18.080, 45.000], ["M9", 12.080, 45.000], ["M9", 6.080, 45.000], ["M9", 18.080, 95.000], ["M9", 12.080, 95.000], ["M9", 6.080, 95.000], ["M9", 66.080, 45.000], ["M9", 60.080, 45.000], ["M9", 54.080, 45.000], ["M9", 66.080, 95.000], ["M9", 60.080, 95.000], ["M9", 54.080, 95.000], ["M9", 114.080, 45.000], ["M9", 108.080, 45.000], ["M9", 114.080, 95.000], ["M9", 108.080, 95.000]]
# VSS bumps from (15.00, 40.00) um on, every 50 um
sources.VSS = [["M9", 21.080, 40.000], ["M9", 15.080, 40.000], ["M9", 9.080, 40.000], ["M9", 21.080, 90.000], ["M9", 15.080, 90.000], ["M9", 9.080, 90.000], ["M9", 69.080, 40.000], ["M9", 63.080, 40.000], ["M9", 57.080, 40.000], ["M9", 69.080, 90.000], ["M9", 63.080, 90.000], ["M9", 57.080, 90.000], ["M9", 117.080, 40.000], ["M9", 111.080, 40.000], ["M9", 117.080, 90.000], ["M9", 111.080, 90.000]]
