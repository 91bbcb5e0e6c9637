# Placement with timing repair at the slow corner, then legal placement and the DEF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set stage repair
file delete $build_dir/reports/$stage.txt
read_db $build_dir/5_scan_stitch.odb
set block [ord::get_db_block]
read_sdc $flow_sdc
use_extraction_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Each switching port gets a buffer of its own at its pin.
buffer_ports -inputs -outputs

# Electrical repair first: slew, capacitance and fan-out, which also builds the scan_en tree.
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_placed
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect

# Results
estimate_parasitics -placement
with_output_to_variable setup_report { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 }
with_output_to_variable hold_report { report_checks -path_delay min -group_path_count 5 -digits 1 }
set report [open $build_dir/reports/repair_paths.rpt w]
puts $report $setup_report
puts $report $hold_report
close $report
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
stage_log $stage [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $whs]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_threshold_mix $stage
check_placement -verbose
check_macros $stage $macro_master
check_supplies $stage
check_constraints $stage

write_db $build_dir/6_placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Netlist for the equivalence check: the scan outputs and the taps go
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $tap_cell $build_dir/placed_for_equivalence.v
stage_log $stage "placed design written"
