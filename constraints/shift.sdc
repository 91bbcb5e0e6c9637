# Tarweed-RF scan shift: clk at 100 MHz, scan_en free
set mode shift
source [file join [file dirname [info script]] tarweed_rf.sdc]
