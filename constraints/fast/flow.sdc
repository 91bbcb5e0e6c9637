# Tarweed-RF 1 GHz grade, for the layout flow
set speed_grade fast
source [file join [file dirname [info script]] .. flow.sdc]
