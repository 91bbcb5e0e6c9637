# Global routing, and repair against the routed estimate at both corners

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. scripts clock_tree_report.tcl]
set stage global_route
file delete $build_dir/reports/$stage.txt
read_db $build_dir/7_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
use_extraction_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The macros' pins are 24 nm squares on their edges, with the supply stripes 24 nm further in. A
# via dropped onto a pin from M5 has M4 enclosure that reaches a stripe, so V4 is kept off a strip
# along each macro's edges and the pins are entered on M4 from the channel. route.tcl takes the
# strips out again once the wires are down.
set tech [ord::get_db_tech]
set keepout [expr {round($pin_via_keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer V4] [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer V4] [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]
}

# First route
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
read_constraints_on_wires global_routing
stage_log $stage "routed estimate: [slack_summary]"

# Setup and electrical repair on the routed estimate, then the whole route again
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_log $stage "after setup repair: [slack_summary]"

# Hold repair of the ends that miss the margin, in rounds until the legal placement and its routes
# meet it. The routes of untouched nets stay between rounds.
unset_dont_use $hold_cells
for {set round 1} {$round <= 4 && [worst_hold] < $hold_margin} {incr round} {
  global_route -start_incremental
  repair_hold_missed $hold_margin $hold_setup_keep
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  stage_log $stage "after hold round $round: [slack_summary]"
}
global_connect

# Results
stage_log $stage "after repair: [slack_summary]"
foreach row [report_clock_tree $build_dir/reports/clock_tree_global_route.txt {slow fast}] {
  lassign $row clock scene flops first last mean skew late
  stage_log $stage [format "clock %s at %s: %d flops, insertion %.1f ps, skew %.1f ps" $clock $scene $flops $mean $skew]
}
with_output_to_variable setup_report { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 }
with_output_to_variable hold_report { report_checks -path_delay min -group_path_count 5 -digits 1 }
set report [open $build_dir/reports/global_route_paths.rpt w]
puts $report $setup_report
puts $report $hold_report
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_threshold_mix $stage

check_placement -verbose
check_supplies $stage
check_constraints $stage

write_db $build_dir/8_global_route.odb
write_def $build_dir/global_route.def
stage_log $stage "global route written"
