# Clock tree on the placed design, then port budgets against the built tree and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set stage cts
file delete $build_dir/reports/$stage.txt
read_db $build_dir/6_placed.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires go on M5, which has about a third of the resistance the kit's estimate assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
detailed_placement

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
global_connect

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
stage_log $stage [format "after the tree: setup WNS %.1f ps, hold WNS %.1f ps" $wns $whs]
report_clock_skew
check_placement -verbose
check_supplies $stage
check_constraints $stage

write_db $build_dir/7_cts.odb
write_def $build_dir/cts.def
