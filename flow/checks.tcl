# Checks that stop the flow: open endpoints, illegal macros, open supplies (unmatched constraints are caught in the logs)

# Before the chains are stitched, the scan inputs of the scan flops are the only open endpoints allowed.
# A spare flop whose clock pin is on a tie cell is unclocked by design, and only such a one.
proc check_constraints {stage {open_scan_inputs 0}} {
  with_output_to_variable report { check_setup -verbose }
  set open {}
  set section ""
  set listed 0
  set idle_spares 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count section]} {
      if {[string match "unclocked register*" $section]} {
        set listed $count
      } elseif {![string match "unconstrained endpoint*" $section]} {
        lappend open $line
      }
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "unclocked register*" $section]} {
      incr listed -1
      if {[idle_spare_pin $name]} {
        incr idle_spares
      } else {
        lappend open "unclocked register pin $name"
      }
      continue
    }
    if {![string match "unconstrained endpoint*" $section]} continue
    if {$open_scan_inputs && [string match */SI $name]} continue
    lappend open "unconstrained endpoint $name"
  }
  if {$listed != 0} { lappend open "check_setup's unclocked register pins do not match its count" }
  stage_log $stage "check_setup: [llength $open] open items, $idle_spares spare flops with their clock on a tie"
  foreach line [lrange $open 0 19] { stage_log $stage "  $line" }
  if {[llength $open]} { stage_fail $stage "constraints leave paths open" }
}

proc idle_spare_pin {pin_name} {
  global spare_prefix
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 $slash-1]]
  if {$inst eq "NULL" || ![string match "${spare_prefix}*" [$inst getName]]} { return 0 }
  set iterm [$inst findITerm [string range $pin_name $slash+1 end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set driver [[$iterm getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc check_macros {stage master} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    incr count
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail $stage "[$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_fail $stage "[$inst getName] leaves the die"
    }
    lassign [$inst getLocation] x y
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid > 0 && ($x % $grid || $y % $grid)} { stage_fail $stage "[$inst getName] is off the manufacturing grid" }
  }
  if {$count != 16} { stage_fail $stage "$count $master instances, expected 16" }
}

# Before legal placement the grid is checked as at the floorplan, since cells sit off the rails
proc check_supplies {stage {legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { stage_log $stage "open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { stage_fail $stage "$open supply pins are not on a supply net" }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::build_dir/reports/$stage.$net.grid.rpt} message]} {
      stage_fail $stage "$net grid: $message"
    }
  }
}

# Threshold mix: SLVT cells against all standard cells but taps and fill
proc check_threshold_mix {stage} {
  global tap_cell slvt_share_limit
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [$master isFiller]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  stage_log $stage [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  if {$slvt > $slvt_share_limit * $cells} { stage_fail $stage "SLVT share over [expr {100 * $slvt_share_limit}]%" }
}

# A high-fanout input reaches its loads through a buffer tree of at most limit loads a net
proc check_buffer_tree {stage port limit} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $port]]
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  stage_log $stage "$port tree: $buffers buffers, $sinks loads, at most $widest loads a net"
  if {$widest > $limit} { stage_fail $stage "$port drives $widest loads on one net" }
}
