# Scan stitch by location: seven chains on clk and one on ring_clk, each from scan_in[i] to scan_out[i]

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage scan_stitch
file delete $build_dir/reports/$stage.txt
read_db $build_dir/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set chains_by_clock {clk {0 1 2 3 4 5 6} ring_clk {7}}

# Scan flops by clock, with their places. A synchroniser's first stage is left out here and stitched
# directly ahead of its next stage, so that its output feeds that one register and nothing else.
set flops {}
set first_stage_of {}
set scan_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [register_clock $inst]
  if {![dict exists $chains_by_clock $clock]} { stage_fail $stage "[$inst getName] has no known clock ($clock)" }
  set name [register_name $inst]
  dict set scan_names $name $clock
  if {[is_first_sync_stage $inst]} {
    dict set first_stage_of $sync_next_stage($name) $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}
dict for {following first} $first_stage_of {
  if {![dict exists $scan_names $following]} {
    stage_fail $stage "synchroniser stage [$first getName] is scanned but its next stage $following is not"
  }
  if {[dict get $scan_names $following] ne [register_clock $first]} {
    stage_fail $stage "synchroniser stages [$first getName] and $following are on different clocks"
  }
}

# Each chain takes a band across the block, out to the east along its lower half and back along its
# upper half, so it starts and ends near the scan pins on the west edge.
proc order_chain {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set out [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $members $half end]]
  concat $out $back
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set new_cells {}
set orphans {}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops $clock]} { stage_fail $stage "no scan flop on $clock" }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $chains]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set ordered {}
    foreach member [order_chain [lrange $members $first $last]] {
      set name [register_name [lindex $member 2]]
      if {[dict exists $first_stage_of $name]} {
        set stage_inst [dict get $first_stage_of $name]
        lappend ordered [list {*}[$stage_inst getLocation] $stage_inst]
        stage_log $stage "chain $chain: [$stage_inst getName] stitched directly ahead of its next stage $name"
      }
      lappend ordered $member
    }
    if {[is_first_sync_stage [lindex $ordered end 2]]} { stage_fail $stage "chain $chain would end on a synchroniser's first stage" }

    # scan_in[chain] feeds the first SI; each QN feeds the next SI
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} { stage_fail $stage "no net for scan_in\[$chain\]" }
    foreach member $ordered {
      set inst [lindex $member 2]
      [pin_of $inst SI] connect $previous
      set previous [[pin_of $inst QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [pin_of $inst QN] connect $previous
      }
    }

    # scan_out[chain] loses its constant driver and gets a buffer from the chain's last QN
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} { stage_fail $stage "no net for scan_out\[$chain\]" }
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [$iterm getInst]
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [pin_of $buffer A] connect $previous
    [pin_of $buffer Y] connect $port_net
    lappend new_cells $buffer
    stage_log $stage "chain $chain on $clock: [llength $ordered] flops, from [[lindex $ordered 0 2] getName] to [[lindex $ordered end 2] getName]"
  }
}

# The old constant drivers of scan_out, and the tie cells behind them, go once nothing reads them
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 1 }
  }
  return 0
}
set removed 0
while {[llength $orphans]} {
  set inst [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[has_loads $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  stage_log $stage "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $orphans [$driver getInst]] < 0} { lappend orphans [$driver getInst] }
  }
}

# New buffers sit at their load's place until the legaliser moves them
foreach buffer $new_cells {
  set net [[pin_of $buffer A] getNet]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

write_db $build_dir/5_scan_stitch.odb
