# Supply grid from the power grid settings: rails, core straps, straps over the macros

source $platform_dir/setRC.tcl
# The kit's RC table leaves M8 and M9 without resistance, which stops the drop analysis. Sign-off
# takes 0.4 ohm a square on both, which is 1.0e-2 at their 40 nm width.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $core_straps {
  add_pdn_stripe -grid core -layer {*}$strap
}

# Straps beside the macro columns
# A grade may lay a pair of straps just outside a halo edge of a macro column, where the rows end and
# the macro clock branch's buffers sit: layer, width, spacing, clearance from the halo and reach. A
# side gets its pair only where no core strap of that layer stands within the reach outside the halo,
# since two pairs close together took the M4 tracks into the macro pins and routing failed there.
if {[info exists column_edge_straps] && [llength $column_edge_straps]} {
  lassign $column_edge_straps edge_layer edge_width edge_spacing edge_clearance edge_reach
  set grid_block [ord::get_db_block]
  set grid_dbu [$grid_block getDbUnitsPerMicron]
  set core_box [$grid_block getCoreArea]
  set core_x [expr {[$core_box xMin] / double($grid_dbu)}]
  set core_right [expr {[$core_box xMax] / double($grid_dbu)}]
  set core_starts {}
  foreach strap $core_straps {
    if {[lindex $strap 0] ne $edge_layer} continue
    set options [lrange $strap 1 end]
    if {[dict exists $options -number_of_straps]} continue
    for {set x [expr {$core_x + [dict get $options -offset]}]} {$x < $core_right} {set x [expr {$x + [dict get $options -pitch]}]} {
      lappend core_starts $x
    }
  }
  set spans {}
  foreach inst [$grid_block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($grid_dbu)}] [expr {[$box xMax] / double($grid_dbu)}]]
  }
  set columns {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span west east
    if {[llength $columns] && $west <= [lindex $columns end 1] + 0.001} {
      lset columns end 1 [expr {max([lindex $columns end 1], $east)}]
    } else {
      lappend columns [list $west $east]
    }
  }
  set pair [expr {2 * $edge_width + $edge_spacing}]
  foreach column $columns {
    lassign $column west east
    set west_edge [expr {$west - $macro_halo}]
    set east_edge [expr {$east + $macro_halo}]
    set covered_west 0
    set covered_east 0
    foreach start $core_starts {
      if {$start + $pair <= $west_edge && $start + $pair > $west_edge - $edge_reach} { set covered_west 1 }
      if {$start >= $east_edge && $start < $east_edge + $edge_reach} { set covered_east 1 }
    }
    set starts {}
    if {!$covered_west} { lappend starts [expr {$west_edge - $edge_clearance - $pair}] }
    if {!$covered_east} { lappend starts [expr {$east_edge + $edge_clearance}] }
    foreach start $starts {
      set offset [expr {round(($start - $core_x) / 0.012) * 0.012}]
      add_pdn_stripe -grid core -layer $edge_layer -width $edge_width -spacing $edge_spacing -offset $offset \
        -pitch [expr {2 * $pair}] -number_of_straps 1
    }
  }
}

foreach connect $core_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# Macro grid
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo $macro_grid_halo
foreach strap $macro_straps {
  add_pdn_stripe -grid banks -layer {*}$strap
}
foreach connect $macro_connects {
  add_pdn_connect -grid banks -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}
