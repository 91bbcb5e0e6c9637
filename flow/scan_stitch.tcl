# Scan stitch by clock gate: seven chains on clk and one on ring_clk, each from scan_in[i] to scan_out[i]

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage scan_stitch
file delete $build_dir/reports/$stage.txt
read_db $build_dir/4_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

set chains_by_clock {clk {0 1 2 3 4 5 6} ring_clk {7}}

# Before the tree, a flop's clock net is driven by its clock gate, or by nothing on an ungated clock
proc clock_group {inst} {
  set net [[pin_of $inst CLK] getNet]
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}
}

# Scan flops by clock and clock gate, with their places. A synchroniser's first stage is left out
# here and stitched directly ahead of its next stage, so that its output feeds that one register and
# nothing else.
set members_of {}
set first_stage_of {}
set scan_names {}
set idle_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_idle_spare $inst]} {
    incr idle_spares
    continue
  }
  set clock [register_clock $inst]
  if {![dict exists $chains_by_clock $clock]} { stage_fail $stage "[$inst getName] has no known clock ($clock)" }
  set name [register_name $inst]
  dict set scan_names $name $clock
  if {[is_first_sync_stage $inst]} {
    dict set first_stage_of $sync_next_stage($name) $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend members_of [list $clock [clock_group $inst]] [list $x $y $inst]
}
stage_log $stage "spare flops left off the chains: $idle_spares"
dict for {following first} $first_stage_of {
  if {![dict exists $scan_names $following]} {
    stage_fail $stage "synchroniser stage [$first getName] is scanned but its next stage $following is not"
  }
  if {[dict get $scan_names $following] ne [register_clock $first]} {
    stage_fail $stage "synchroniser stages [$first getName] and $following are on different clocks"
  }
}

# A short open path through points {x y ...} from the point x y: nearest neighbour, then 2-opt with
# the start held
proc short_path {points x y} {
  # position 0 is the start, which the 2-opt moves never touch
  set path [list {}]
  set xs [list $x]
  set ys [list $y]
  while {[llength $points]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lassign $point x y
    lappend path $point
    lappend xs $x
    lappend ys $y
  }

  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $count} {
          set ex [lindex $xs $j+1]
          set ey [lindex $ys $j+1]
          set gain [expr {$gain + abs($cx - $ex) + abs($cy - $ey) - abs($bx - $ex) - abs($by - $ey)}]
        }
        if {$gain <= 0} continue
        set first [expr {$i + 1}]
        set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
        set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
        set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
        set bx $cx
        set by $cy
        set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        set improved 1
      }
    }
    if {!$improved} break
  }
  lrange $path 1 end
}

proc port_place {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set microns [$block getDbUnitsPerMicron]
set new_cells {}
set orphans {}
set all_length 0
set all_crossings 0
dict for {clock chains} $chains_by_clock {
  # Clock gates by the centre of their flops
  set centres {}
  dict for {key members} $members_of {
    lassign $key member_clock group
    if {$member_clock ne $clock} continue
    set x_sum 0
    set y_sum 0
    foreach member $members {
      incr x_sum [lindex $member 0]
      incr y_sum [lindex $member 1]
    }
    lappend centres [list [expr {double($x_sum) / [llength $members]}] [expr {double($y_sum) / [llength $members]}] $group]
  }
  if {![llength $centres]} { stage_fail $stage "no scan flop on $clock" }

  # The clock gates along a short path from the clock's first scan input, and the flops of each
  # along a short path from where the one before ended
  lassign [port_place "scan_in\[[lindex $chains 0]\]"] x y
  set sequence {}
  foreach centre [short_path $centres $x $y] {
    set group [lindex $centre 2]
    foreach member [short_path [dict get $members_of [list $clock $group]] $x $y] {
      set name [register_name [lindex $member 2]]
      if {[dict exists $first_stage_of $name]} {
        set stage_inst [dict get $first_stage_of $name]
        lappend sequence [list {*}[$stage_inst getLocation] $stage_inst [clock_group $stage_inst]]
      }
      lappend sequence [list {*}$member $group]
    }
    lassign [lindex $sequence end] x y
  }

  # Near-equal chains cut from the one path, so every chain but the first starts inside the block,
  # with a longer wire from its scan_in. A cut moves to the nearest boundary between clock gates up
  # to cut_reach flops away, so that a small group is not split where that can be helped, and never
  # falls just after a synchroniser's first stage.
  set cut_reach 2
  set count [llength $chains]
  set total [llength $sequence]
  set cuts {0}
  for {set index 1} {$index < $count} {incr index} {
    set cut [expr {$index * $total / $count}]
    set chosen $cut
    for {set offset $cut_reach} {$offset >= 0} {incr offset -1} {
      foreach position [list [expr {$cut + $offset}] [expr {$cut - $offset}]] {
        if {[lindex $sequence $position-1 3] ne [lindex $sequence $position 3]} { set chosen $position }
      }
    }
    if {[is_first_sync_stage [lindex $sequence $chosen-1 2]]} { incr chosen }
    lappend cuts $chosen
  }
  lappend cuts $total

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set ordered [lrange $sequence [lindex $cuts $index] [expr {[lindex $cuts $index+1] - 1}]]
    foreach member $ordered {
      set name [register_name [lindex $member 2]]
      if {[dict exists $first_stage_of $name]} {
        stage_log $stage "chain $chain: [[dict get $first_stage_of $name] getName] stitched directly ahead of its next stage $name"
      }
    }
    if {[is_first_sync_stage [lindex $ordered end 2]]} { stage_fail $stage "chain $chain would end on a synchroniser's first stage" }

    # Scan wire from the port on, and links between clock gates. The scan_out buffer sits on the last
    # flop until it is legalised, so that link counts nothing here.
    lassign [port_place "scan_in\[$chain\]"] x y
    set group [lindex $ordered 0 3]
    set length 0
    set crossings 0
    foreach member $ordered {
      set length [expr {$length + abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {[lindex $member 3] ne $group} { incr crossings }
      lassign $member x y
      set group [lindex $member 3]
    }
    set all_length [expr {$all_length + $length}]
    incr all_crossings $crossings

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
    stage_log $stage [format "chain %d: %d links between clock gates, scan wire %.1f um" $chain $crossings [expr {double($length) / $microns}]]
  }
}
stage_log $stage [format "all chains: %d links between clock gates, scan wire %.1f um" $all_crossings [expr {double($all_length) / $microns}]]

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
