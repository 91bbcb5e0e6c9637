# Packed-write ECO as a metal-only change of the routed base: spares already in the layout are
# rewired by query, and no cell is added, moved, removed or resized. The changed nets lose their
# wires here and are routed again with every other net held (flow/eco_route.tcl).

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage eco
file delete $build_dir/reports/$stage.txt
set base_dir [expr {[info exists ::env(BASE_PNR_DIR)] ? $::env(BASE_PNR_DIR) : "build/pnr"}]
read_db $base_dir/10_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

proc um {value} { expr {double($value) / $::dbu} }

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set base_pins([$net getName]) [net_pins $net]
}
set base_cells [llength [$block getInsts]]

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# A spare is free while every input is on a tie and no output is connected
proc is_free_spare {inst} {
  global spare_prefix
  if {![string match "${spare_prefix}*" [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ![on_tie $iterm]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# Free spares by kind, kept current as they are taken. A spare named in eco_avoid.txt is passed
# over: the scratch route of an earlier attempt could not reach its pins with every other net held.
set avoided {}
if {[file exists $build_dir/eco_avoid.txt]} {
  set listing [open $build_dir/eco_avoid.txt]
  set avoided [lsearch -all -inline -not -exact [lmap line [split [read $listing] \n] { string trim $line }] ""]
  close $listing
  stage_log $stage "spares passed over after an earlier route: [join $avoided {, }]"
}
set free {}
foreach inst [$block getInsts] {
  if {![is_free_spare $inst] || [$inst getName] in $avoided} continue
  set master [[$inst getMaster] getName]
  dict for {kind spare_master} $spare_masters {
    if {$spare_master eq $master} { dict lappend free $kind $inst }
  }
}
proc nearest_free {kind x y} {
  global free
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "no free spare $kind left" }
  set best [lindex [lsort -command [list apply {{x y a b} {
    expr {[distance $a $x $y] < [distance $b $x $y] ? -1 : 1}
  }} $x $y] [dict get $free $kind]] 0]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}
# Free spares of a kind within reach of any of the given cells
proc free_near {kind cells reach} {
  global free
  set count 0
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      foreach cell $cells {
        lassign [centre $cell] x y
        if {[distance $inst $x $y] <= $reach} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

proc rewire {inst pin net} {
  set iterm [pin_of $inst $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

set taken {}
proc take {kind x y} {
  global taken
  set inst [nearest_free $kind $x $y]
  lappend taken $inst
  # Spares and their ties are dont_touch against the base's repairs
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  return $inst
}

# Reserved flops
# They already sit on the write stage's gated clock and in its chain; D leaves its tie here.
set half_n {}
set flops {}
foreach bit {0 1} {
  set flop [$block findInst "${spare_prefix}wb_half_$bit"]
  if {$flop eq "NULL"} { stage_fail $stage "no reserved flop ${spare_prefix}wb_half_$bit" }
  if {[on_tie [pin_of $flop CLK]]} { stage_fail $stage "[$flop getName] has its clock on a tie" }
  if {![on_tie [pin_of $flop D]]} { stage_fail $stage "[$flop getName] is already in use" }
  [[pin_of $flop D] getNet] setDoNotTouch 0
  lappend half_n [[pin_of $flop QN] getNet]
  lappend flops $flop
}
stage_log $stage "reserved flops on clock net [[[pin_of [lindex $flops 0] CLK] getNet] getName]"

# A spare buffer beside each flop drives its output across the four columns, which the flop's own
# QN cannot do within the slew limit
set buffered {}
foreach bit {0 1} flop $flops inverse $half_n {
  lassign [centre $flop] x y
  set buffer [take buf $x $y]
  rewire $buffer A $inverse
  set net [new_net "u_write.write_half_n_$bit"]
  rewire $buffer Y $net
  lappend buffered $net
}
set half_n $buffered
lassign $half_n low_n high_n

# Mask qualifiers, one group a column
# The flops hold the inverse of wb_half. A low half is written unless wb_half is 2'b10, that is when
# ~half[1] | half[0]; a high half unless it is 2'b01, when ~half[0] | half[1]. Each column makes
# half[0] and half[1] with two spare inverters, and a spare OA21 ((A1 | A2) & B) qualifies each mask
# register's D.
set spare_reach 15.0
set column 0
while {[set first [$block findInst "u_col$column.u_write.stage2_halves\[0\]\$_DFF_P_"]] ne "NULL"} {
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach half {0 1 2 3} {
    set register [$block findInst "u_col$column.u_write.stage2_halves\[$half\]\$_DFF_P_"]
    if {$register eq "NULL"} { stage_fail $stage "no mask register u_col$column.u_write.stage2_halves\[$half\]" }
    lappend registers $register
    lassign [centre $register] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / 4}]
  set centre_y [expr {$sum_y / 4}]
  set reach [expr {round($spare_reach * $dbu)}]
  foreach kind {inv oa21} { set near_before($kind) [free_near $kind $registers $reach] }

  set half_true {}
  foreach bit {0 1} inverse $half_n {
    set inverter [take inv $centre_x $centre_y]
    rewire $inverter A $inverse
    set net [new_net "u_col$column.u_write.half_$bit"]
    rewire $inverter Y $net
    lappend half_true $net
  }
  lassign $half_true low high

  foreach half {0 1 2 3} register $registers {
    lassign [centre $register] x y
    set gate [take oa21 $x $y]
    set lanes [[pin_of $register D] getNet]
    if {$half % 2 == 0} {
      rewire $gate A1 $high_n
      rewire $gate A2 $low
    } else {
      rewire $gate A1 $low_n
      rewire $gate A2 $high
    }
    rewire $gate B $lanes
    set qualified [new_net "u_col$column.u_write.stage2_halves_d_$half"]
    rewire $gate Y $qualified
    rewire $register D $qualified
  }

  foreach kind {inv oa21} {
    set left [free_near $kind $registers $reach]
    set used [expr {$near_before($kind) - $left}]
    stage_log $stage [format "column %d: %s %d of %d within %.0f um of its mask registers taken, %d left" \
      $column $kind $used $near_before($kind) $spare_reach $left]
    if {2 * $used > $near_before($kind)} {
      stage_fail $stage "column $column takes more than half of the $kind spares near its mask registers"
    }
  }
  incr column
}
if {$column == 0} { stage_fail $stage "no column's mask registers found" }

# wb_half into the reserved flops, through spare delay cells for hold
# Each input gets delay cells, nearest the flop first, until the estimated hold slack at the fast
# corner reaches the flow's margin with 10 ps to spare, or eco_max_delay_cells is reached. The spare
# covers the estimate's error: on the compact layout one cell was estimated at +10.7 ps and read
# +3.9 ps once routed and extracted (run 55).
set eco_max_delay_cells 6
set eco_hold_spare 10
foreach bit {0 1} flop $flops {
  set port_net [$block findNet "wb_half\[$bit\]"]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]]} { stage_fail $stage "wb_half\[$bit\] is missing or already in use" }
  rewire $flop D $port_net
}

# The constraints again, now that wb_half has loads: an input without them is timed against the
# ideal clock rather than the registers' mean clock arrival
read_sdc $flow_sdc
foreach bit {0 1} flop $flops {
  set port_net [$block findNet "wb_half\[$bit\]"]
  set head $flop
  set head_pin D
  set count 0
  estimate_parasitics -placement
  while {1} {
    set slack [get_property [get_pins "[$flop getName]/D"] slack_min]
    stage_log $stage [format "wb_half\[%d\]: %d delay cells, estimated hold %.1f ps at the fast corner" $bit $count $slack]
    if {$slack >= $hold_margin + $eco_hold_spare || $count >= $eco_max_delay_cells} break
    lassign [centre $head] x y
    set delay [take delay $x $y]
    set net [new_net "u_write.wb_half_delay_${bit}_$count"]
    rewire $head $head_pin $net
    rewire $delay Y $net
    rewire $delay A $port_net
    set head $delay
    set head_pin A
    incr count
    estimate_parasitics -placement
  }
}

# Changed nets: their wires go, and they are routed again with everything else held
set changed {}
set unloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists base_pins($name)] && $base_pins($name) eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [net_pins $net]] < 2} {
    lappend unloaded $name
  } else {
    lappend changed $name
  }
}
set out [open $build_dir/eco_nets.txt w]
puts $out [join $changed \n]
close $out

# Every cell is the base's
if {[llength [$block getInsts]] != $base_cells} { stage_fail $stage "the change added or removed cells" }
stage_log $stage "spares taken: [llength $taken]"
foreach inst $taken {
  lassign [centre $inst] x y
  stage_log $stage [format "  %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
stage_log $stage "nets to route: [llength $changed]; nets left with one pin: [llength $unloaded] ([join $unloaded {, }])"

check_supplies $stage
check_constraints $stage
write_def $build_dir/eco_patched.def
write_db $build_dir/eco_patched.odb
stage_log $stage "changed design written"
