# Tarweed-RF 1 GHz grade, functional mode
set speed_grade fast
source [file join [file dirname [info script]] .. func.sdc]
