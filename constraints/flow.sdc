# Tarweed-RF for the layout flow: functional timing with scan_en free, so shift paths get hold repair
set mode flow
source [file join [file dirname [info script]] tarweed_rf.sdc]
