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

# Offsets just inside the edges of the window of fewest bumps, a list {x_low x_high y_low y_high}.
# A die of width W has one bump column more while the offset is at most W modulo the pitch, so the
# window runs from just above that remainder to just below the pitch, and the same holds in y. The
# drop is worst at the window's edges, where a column or row has just left the die and the far edge
# is up to a pitch from its nearest bump. Offsets are taken on a 0.1 um grid.
proc window_edges {die_width die_height} {
  global bump_pitch
  set edges {}
  foreach size [list $die_width $die_height] {
    set remainder [expr {fmod($size, $bump_pitch)}]
    lappend edges [expr {(floor($remainder * 10.0 + 1e-6) + 1) / 10.0}] [expr {$bump_pitch - 0.1}]
  }
  return $edges
}

# Worst offset of a rail: a coarse grid of offsets and the offsets just inside each edge of the window
# of fewest bumps in both directions, then a fine grid around the worst of each of the two. A single
# refinement around the worst of all missed a worse interior point near the window's corner on the
# compact die. Each figure goes to the sweep report with its step, and the result is
# {percent offset_x offset_y}.
proc worst_bump_offset {net volts vsrc_prefix sweep} {
  global bump_pitch
  lassign [die_size] die_width die_height
  lassign [window_edges $die_width $die_height] x_low x_high y_low y_high
  set coarse_xs [lmap i {0 1 2 3 4 5 6 7 8 9} { expr {$i * 0.1 * $bump_pitch} }]
  set coarse_ys [lmap i {0 1 2 3 4} { expr {$i * 0.2 * $bump_pitch} }]
  set worst {-1 0 0}
  set seen {}
  foreach step {coarse edge fine} {
    set points {}
    if {$step eq "coarse"} {
      foreach x $coarse_xs { foreach y $coarse_ys { lappend points [list $x $y] } }
    } elseif {$step eq "edge"} {
      foreach x [list $x_low $x_high] {
        foreach y [concat $coarse_ys [list $y_low $y_high]] { lappend points [list $x $y] }
      }
      foreach y [list $y_low $y_high] {
        foreach x $coarse_xs { lappend points [list $x $y] }
      }
    } else {
      foreach centre [lsort -unique [list [lrange $step_worst(coarse) 1 2] [lrange $step_worst(edge) 1 2]]] {
        lassign $centre centre_x centre_y
        foreach i {-4 -3 -2 -1 0 1 2 3 4} {
          foreach j {-2 -1 0 1 2} {
            lappend points [list [expr {fmod($centre_x + $i + $bump_pitch, $bump_pitch)}] \
              [expr {fmod($centre_y + 2.5 * $j + $bump_pitch, $bump_pitch)}]]
          }
        }
      }
    }
    set step_worst($step) {-1 0 0}
    foreach point $points {
      lassign $point offset_x offset_y
      set key [format "%.2f %.2f" $offset_x $offset_y]
      if {$key in $seen} continue
      lappend seen $key
      set percent [drop_at $net $volts $offset_x $offset_y $vsrc_prefix]
      puts $sweep [format "%s %-6s %6.2f %6.2f %6.3f" $net $step $offset_x $offset_y $percent]
      if {$percent > [lindex $step_worst($step) 0]} { set step_worst($step) [list $percent $offset_x $offset_y] }
      if {$percent > [lindex $worst 0]} { set worst [list $percent $offset_x $offset_y] }
    }
  }
  return $worst
}
