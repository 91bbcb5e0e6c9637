# Clock trees, the macros' early branch, port budgets against the built tree, and setup repair

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. scripts clock_tree_report.tcl]
set stage cts
file delete $build_dir/reports/$stage.txt
read_db $build_dir/6_placed.odb
set block [ord::get_db_block]
read_sdc $flow_sdc
use_extraction_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The macros' clock pins leave the net while the tree is built. The builder would balance them
# against the flip-flops, and the 50 ps hold of their inputs would then take hundreds of buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  lappend macros $inst
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[[$iterm getNet] getName] ne "clk"} { stage_fail $stage "[$inst getName]/$name is not on clk" }
    $iterm disconnect
  }
}

# Trees, on wires estimated by the extraction rules
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -max_skew $clock_skew_limit

# A clock of few registers can be left without a tree
foreach port {clk ring_clk} {
  set net [$block findNet $port]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { incr direct }
  }
  if {$direct} {
    insert_buffer -net $port -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    stage_log $stage "$port drove $direct registers directly, root buffer added"
  }
}

set ::clock_tree_built 1
read_constraints_on_wires placement

# Macro branch: a root cell beside the tree's first buffer, which adds one pin to the port net and
# so shifts every register alike, drives one buffer at each side of each macro column, and each of
# these the clock pins of the two macros whose pins face it. Delay cells go ahead of the root until
# the macros lead the flip-flops that drive them by macro_clock_lead.
set clock_net [$block findNet clk]
set first_buffer [[lindex [$clock_net getITerms] 0] getInst]
lassign [$first_buffer getLocation] root_x root_y
set clock_master [[ord::get_db] findMaster $clock_root_buffer]
set root [odb::dbInst_create $block $clock_master macro_clock_root]
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $macro_clock
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

set sides {}
foreach inst $macros {
  regexp {^u_col(\d+)} [string map {\\ {}} [$inst getName]] -> column
  dict lappend sides "col${column}_[expr {[$inst getOrient] eq "MY" ? "east" : "west"}]" $inst
}
dict for {side members} $sides {
  set buffer [odb::dbInst_create $block $clock_master macro_clock_buffer_$side]
  set net [odb::dbNet_create $block macro_clock_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $macro_clock
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach inst $members {
    foreach name {rclk wclk} {
      set iterm [$inst findITerm $name]
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
  }
  set pins [expr {2 * [llength $members]}]
  $buffer setLocation [expr {$x_sum / $pins}] [expr {$y_sum / $pins}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

proc mean_macro_lead {} {
  global build_dir macro_master
  set leads [report_macro_clock_lead $build_dir/reports/macro_clock_cts.txt slow $macro_master clk]
  expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}
}

# A chain of count delay cells between the clock net and the branch's root cell
proc build_delay_chain {count} {
  global block root clock_net root_x root_y macro_delay_buffer
  foreach inst [$block getInsts] {
    if {[string match macro_clock_delay_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match macro_clock_delayed_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  set source $clock_net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $macro_delay_buffer] macro_clock_delay_$index]
    set net [odb::dbNet_create $block macro_clock_delayed_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    $cell setLocation $root_x $root_y
    $cell setPlacementStatus PLACED
    set source $net
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $source
  detailed_placement
  estimate_parasitics -placement
}

set leads [list [mean_macro_lead]]
while {[lindex $leads end] > $macro_clock_lead && [llength $leads] < 8} {
  build_delay_chain [llength $leads]
  lappend leads [mean_macro_lead]
}
set best 0
for {set count 1} {$count < [llength $leads]} {incr count} {
  if {abs([lindex $leads $count] - $macro_clock_lead) < abs([lindex $leads $best] - $macro_clock_lead)} { set best $count }
}
build_delay_chain $best
stage_log $stage [format "macro clock branch: %d delay cells, mean lead %.1f ps (by count: %s)" $best [mean_macro_lead] \
  [join [lmap lead $leads { format %.1f $lead }] ", "]]

# Skew and insertion delay as built
report_clock_tree $build_dir/reports/clock_tree_cts.txt {slow fast}
set leads [report_macro_clock_lead $build_dir/reports/macro_clock_cts.txt slow $macro_master clk]
stage_log $stage [format "macro clock lead at the slow corner: %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Setup repair with the port budgets on the finished tree. Hold waits for the routed estimate: on
# this placement estimate the clock arrivals spread half as much as once routed.
read_constraints_on_wires placement
stage_log $stage "before repair: [slack_summary]"
repair_timing -setup -setup_margin $setup_margin {*}$tree_repair_options
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# Results
stage_log $stage "after the tree: [slack_summary]"
foreach row [report_clock_tree $build_dir/reports/clock_tree_cts.txt {slow fast}] {
  lassign $row clock scene flops first last mean skew late
  stage_log $stage [format "clock %s at %s: %d flops, insertion %.1f ps, skew %.1f ps" $clock $scene $flops $mean $skew]
}
with_output_to_variable setup_report { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 }
with_output_to_variable hold_report { report_checks -path_delay min -group_path_count 5 -digits 1 }
set report [open $build_dir/reports/cts_paths.rpt w]
puts $report $setup_report
puts $report $hold_report
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_threshold_mix $stage
check_buffer_tree $stage scan_en $max_fanout

check_placement -verbose
check_macros $stage $macro_master
check_supplies $stage
check_constraints $stage

write_db $build_dir/7_cts.odb
stage_log $stage "clock tree written"
