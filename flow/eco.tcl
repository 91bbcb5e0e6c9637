# Packed-write ECO on the routed base database: two wb_half registers and a qualifying gate in front
# of each half-lane mask register, then repair and an incremental global route

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage eco
file delete $build_dir/reports/$stage.txt
set base_dir [expr {[info exists ::env(BASE_PNR_DIR)] ? $::env(BASE_PNR_DIR) : "build/pnr"}]
read_db $base_dir/10_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill makes way for the new cells and goes back in the final stage
remove_fillers

# Every net's pins before the change, to find the wires that must go
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set base_pins([$net getName]) [net_pins $net]
}

# The base cells keep their places
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# V4 stays off a strip along each macro's pin edges, as in the base route, so that rerouted nets
# enter the macro pins on M4 from the channel. The route stage takes the strips out again.
set tech [ord::get_db_tech]
set keepout [expr {round($pin_via_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer V4] [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer V4] [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]
}

global_route -start_incremental

proc new_cell {master_name name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# Half-select registers
# They sit beside the write-stage register nearest the wb_half pins, take its clock leaf (the write
# stage's gated clock) and its scan enable, and go into its scan chain just ahead of it. Their names
# are the synthesized netlist's, with the brackets escaped as in every register name of the
# database: with bare brackets the parasitics missed their pins.
set pin_x 0
set pin_y 0
foreach bit {0 1} {
  set bterm [$block findBTerm "wb_half\[$bit\]"]
  if {$bterm eq "NULL"} { stage_fail $stage "no port wb_half\[$bit\]" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 4}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 4}]
}
set anchor NULL
set nearest 0
foreach inst [$block getInsts] {
  if {![string match {u_write.write_*} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$anchor eq "NULL" || $distance < $nearest} {
    set anchor $inst
    set nearest $distance
  }
}
if {$anchor eq "NULL"} { stage_fail $stage "no write-stage register found" }
stage_log $stage [format "anchor %s, %.1f um from the wb_half pins" [$anchor getName] [expr {$nearest / double($dbu)}]]
lassign [$anchor getLocation] anchor_x anchor_y
set leaf [[pin_of $anchor CLK] getNet]
set scan_enable [[pin_of $anchor SE] getNet]
set scan_input [[pin_of $anchor SI] getNet]

set half_n {}
set flops {}
foreach bit {0 1} {
  set flop [new_cell SDFHx1_ASAP7_75t_L "u_write.write_half\\\[$bit\\\]\$_DFF_P_" $anchor_x $anchor_y]
  [pin_of $flop CLK] connect $leaf
  [pin_of $flop SE] connect $scan_enable
  [pin_of $flop D] connect [[$block findBTerm "wb_half\[$bit\]"] getNet]
  set output [new_net "u_write.write_half_n_$bit"]
  [pin_of $flop QN] connect $output
  lappend half_n $output
  lappend flops $flop
}
lassign $half_n low_n high_n

# Scan order: the anchor's old scan input, write_half[0], write_half[1], the anchor. Two more
# inverting stages leave the chain's polarity as it was.
[pin_of $anchor SI] disconnect
[pin_of [lindex $flops 0] SI] connect $scan_input
[pin_of [lindex $flops 1] SI] connect $low_n
[pin_of $anchor SI] connect $high_n

# Mask qualifiers, one group a column
# write_half_n holds the inverse of wb_half. A low half is written unless wb_half is 2'b10, that is
# when ~half[1] | half[0]; a high half unless it is 2'b01, when ~half[0] | half[1]. Each column
# makes half[0] and half[1] with its own inverters, and an OA21 ((A1 | A2) & B) qualifies each
# mask register's D.
set added 2
foreach column {0 1 2 3} {
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach half {0 1 2 3} {
    set register [$block findInst "u_col$column.u_write.stage2_halves\[$half\]\$_DFF_P_"]
    if {$register eq "NULL"} { stage_fail $stage "no mask register u_col$column.u_write.stage2_halves\[$half\]" }
    lappend registers $register
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / 4}]
  set centre_y [expr {$sum_y / 4}]

  set half_true {}
  foreach bit {0 1} inverse $half_n {
    set inverter [new_cell INVx1_ASAP7_75t_L "eco_col${column}_half$bit" $centre_x $centre_y]
    [pin_of $inverter A] connect $inverse
    set net [new_net "u_col$column.u_write.half_$bit"]
    [pin_of $inverter Y] connect $net
    lappend half_true $net
    incr added
  }
  lassign $half_true low high

  foreach half {0 1 2 3} register $registers {
    lassign [$register getLocation] x y
    set gate [new_cell OA21x2_ASAP7_75t_L "eco_col${column}_mask$half" $x $y]
    set lanes [[pin_of $register D] getNet]
    [pin_of $register D] disconnect
    if {$half % 2 == 0} {
      [pin_of $gate A1] connect $high_n
      [pin_of $gate A2] connect $low
    } else {
      [pin_of $gate A1] connect $low_n
      [pin_of $gate A2] connect $high
    }
    [pin_of $gate B] connect $lanes
    set qualified [new_net "u_col$column.u_write.stage2_halves_d_$half"]
    [pin_of $gate Y] connect $qualified
    [pin_of $register D] connect $qualified
    incr added
  }
}
stage_log $stage "cells added by the change: $added"

# Constraints only now: the SDC times an input port without loads against the ideal clock
set ::clock_tree_built 1
read_sdc $flow_sdc
use_extraction_estimates

# Only the new cells move
proc hold_base_cells {} {
  global block base_status
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
}
proc release_base_cells {} {
  global block base_status
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus [dict get $base_status [$inst getName]] }
  }
}
hold_base_cells
detailed_placement
release_base_cells

# Electrical repair of the new nets, then a route to time them on. The base cells are untouchable
# through every repair, so that none is resized: a resized cell keeps its centre and so moves.
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
hold_base_cells
detailed_placement
release_base_cells

proc reroute_changed_nets {} {
  global block base_pins
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists base_pins($name)] && $base_pins($name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}
set changed [reroute_changed_nets]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
read_constraints_on_wires global_routing
stage_log $stage "after the change: [slack_summary], $changed nets to route"

# Timing repair, with a second incremental route for what it adds. The base cells keep their
# sizes and places, so repair may only add buffers on the paths that miss.
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_setup_in_place
}
repair_hold_in_place $hold_margin
hold_base_cells
detailed_placement
release_base_cells
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 0 }
}
set changed [reroute_changed_nets]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
global_connect
stage_log $stage "after repair: [slack_summary], $changed nets to route"

# Cells added in all, with the repair's buffers
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} { incr new_cells }
}
stage_log $stage "cells added in all: $new_cells"

# Scan chains after the change, traced back from scan_out, in the stitch report's form
set report [open $build_dir/reports/scan_stitch.txt w]
foreach chain {0 1 2 3 4 5 6 7} {
  set net [$block findNet "scan_out\[$chain\]"]
  set members {}
  while {[llength $members] < 100000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set members [linsert $members 0 $inst]
      set net [[pin_of $inst SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set net [[pin_of $inst A] getNet]
    } else {
      stage_fail $stage "chain $chain passes through [$inst getName] ($master)"
    }
  }
  if {![llength $members] || [$net getName] ne "scan_in\[$chain\]"} {
    stage_fail $stage "chain $chain does not reach scan_in\[$chain\]"
  }
  set clock [register_clock [lindex $members 0]]
  puts $report "chain $chain on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

check_placement -verbose
check_supplies $stage
check_constraints $stage
write_db $build_dir/8_global_route.odb
stage_log $stage "changed design written"
