# Tarweed-RF 1 GHz grade, scan shift
set speed_grade fast
source [file join [file dirname [info script]] .. shift.sdc]
