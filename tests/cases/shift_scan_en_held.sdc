# Bad case for the clock coverage check: scan shift as release 1.2 constrained it, with scan_en held
# at 1 on the port, which keeps every rising clock edge from the registers behind the clock gates.
# The constant comes first, as it did then, so that the port budgets' reference register is chosen
# among the registers that the clock still reaches.
set_case_analysis 1 [get_ports scan_en]
set mode shift
source [file join [file dirname [info script]] .. .. constraints tarweed_rf.sdc]
