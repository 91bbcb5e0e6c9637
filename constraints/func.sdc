# Tarweed-RF functional mode: scan_en held low, clk at the speed grade's period
set mode func
source [file join [file dirname [info script]] tarweed_rf.sdc]
