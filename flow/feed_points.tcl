# Supply feed points: the M9 straps under each bump pad, for the drop analysis and for sign-off

# Bumps of a rail lie on a bump_pitch grid, and the grid's offset from the die origin differs between
# copies of the block. A bump counts if its centre is on the die.
proc bump_centres {die_width die_height offset_x offset_y} {
  global bump_pitch
  set centres {}
  for {set x $offset_x} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset_y} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend centres [list $x $y]
    }
  }
  return $centres
}

# Vertical M9 straps of a net as {x_min x_max y_min y_max} in microns
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

proc feed_points {net die_width die_height offset_x offset_y} {
  global bump_pad
  set half [expr {$bump_pad / 2.0}]
  set points {}
  foreach centre [bump_centres $die_width $die_height $offset_x $offset_y] {
    lassign $centre bump_x bump_y
    foreach strap [m9_straps $net] {
      lassign $strap x_min x_max y_min y_max
      set x [expr {($x_min + $x_max) / 2.0}]
      if {abs($x - $bump_x) > $half || $bump_y < $y_min || $bump_y > $y_max} continue
      lappend points [list $x $bump_y [expr {$x_max - $x_min}]]
    }
  }
  return $points
}

# Feed points of each rail at its own offset, for sign-off and for the drop analysis
proc write_feed_points {toml_file vsrc_prefix die_width die_height volts offsets} {
  set toml [open $toml_file w]
  puts $toml "\[power\]"
  foreach net {VDD VSS} {
    lassign [dict get $offsets $net] offset_x offset_y
    set points [feed_points $net $die_width $die_height $offset_x $offset_y]
    if {![llength $points]} { error "no M9 strap of $net lies under a bump" }
    set vsrc [open $vsrc_prefix.$net.vsrc w]
    set entries {}
    foreach point $points {
      lassign $point x y width
      lappend entries [format {["M9", %.3f, %.3f]} $x $y]
      puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $volts : 0.0}]]
    }
    close $vsrc
    puts $toml [format "# %s bumps from (%.2f, %.2f) um on, every %.0f um" $net $offset_x $offset_y $::bump_pitch]
    puts $toml "sources.$net = \[[join $entries {, }]\]"
  }
  close $toml
}

proc die_size {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}

# Drop of a rail in percent of the supply, with the rail fed at the bumps of one offset
proc drop_at {net volts offset_x offset_y vsrc_prefix} {
  lassign [die_size] die_width die_height
  set points [feed_points $net $die_width $die_height $offset_x $offset_y]
  if {![llength $points]} { error "no M9 strap of $net lies under a bump at offset $offset_x $offset_y" }
  set vsrc [open $vsrc_prefix.$net.vsrc w]
  foreach point $points {
    lassign $point x y width
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $volts : 0.0}]]
  }
  close $vsrc
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $vsrc_prefix.$net.vsrc
  }
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)\s*(m?V)} $report -> drop unit]} {
    error "no drop figure for $net at offset $offset_x $offset_y"
  }
  if {$unit eq "mV"} { set drop [expr {$drop / 1000.0}] }
  return [expr {100.0 * $drop / $volts}]
}

# Worst offset of a rail: a coarse grid of offsets, then a fine grid around the worst. Each figure
# goes to the channel sweep, and the result is {percent offset_x offset_y}.
proc worst_bump_offset {net volts vsrc_prefix sweep} {
  global bump_pitch
  set worst {-1 0 0}
  foreach step {coarse fine} {
    if {$step eq "coarse"} {
      set xs [lmap i {0 1 2 3 4 5 6 7 8 9} { expr {$i * 0.1 * $bump_pitch} }]
      set ys [lmap i {0 1 2 3 4} { expr {$i * 0.2 * $bump_pitch} }]
    } else {
      lassign $worst percent centre_x centre_y
      set xs [lmap i {-4 -3 -2 -1 1 2 3 4} { expr {fmod($centre_x + $i + $bump_pitch, $bump_pitch)} }]
      set ys [lmap i {-2 -1 0 1 2} { expr {fmod($centre_y + 2.5 * $i + $bump_pitch, $bump_pitch)} }]
    }
    foreach offset_x $xs {
      foreach offset_y $ys {
        set percent [drop_at $net $volts $offset_x $offset_y $vsrc_prefix]
        puts $sweep [format "%s %6.2f %6.2f %6.3f" $net $offset_x $offset_y $percent]
        if {$percent > [lindex $worst 0]} { set worst [list $percent $offset_x $offset_y] }
      }
    }
  }
  return $worst
}
