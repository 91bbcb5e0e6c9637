# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set stage place
file delete $build_dir/reports/$stage.txt
read_db $build_dir/3_scan.odb
read_sdc $flow_sdc
use_extraction_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_macros $stage $macro_master
check_supplies $stage 0
check_constraints $stage 1

write_db $build_dir/4_global_place.odb
stage_log $stage "global placement written"
