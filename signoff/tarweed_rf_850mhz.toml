# Tarweed-RF sign-off settings of the 850 MHz grade, shared by both revisions in the released and the compact outline

# scan_en is left free in shift mode so that the clock gates pass the clock (see the constraints), which
# makes it a timed input there. Our own budget, since the specification sets none: 500 ps, the scan
# ports' functional budget rather than their 2.5 ns, because scan_en also reaches the ring domain (chain 7
# and the ring node's clock gates), where its paths stay within the 1,176 ps crossing bound.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.5]
