# Tarweed-RF functional mode: 850 MHz, scan_en held low
set mode func
source [file join [file dirname [info script]] tarweed_rf.sdc]
