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
