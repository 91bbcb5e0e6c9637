# Floorplan: outline, macros, rows and taps, tracks, pins

source [file join [file dirname [info script]] setup.tcl]
set stage floorplan
file delete $build_dir/reports/$stage.txt

read_verilog $synth_netlist
link_design $design
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Macros by master, ordered by their column and bank in the name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
if {[llength $macros] != 16} { stage_fail $stage "expected 16 $macro_master instances, found [llength $macros]" }
set slots {}
foreach inst $macros {
  if {![regexp {col[^0-9]*([0-9]+)} [$inst getName] -> column] || ![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    stage_fail $stage "no column and bank in [$inst getName]"
  }
  dict set slots $column,$bank $inst
}

# Outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Taps: one every 2 x tap_distance along a row, and a pair at the ends of each row piece, of which
# the rows beside the macro columns have five
proc tap_count {width height} {
  global tap_distance row_height macro_height macro_halo
  set rows [expr {$height / $row_height}]
  set band_rows [expr {(2 * $macro_height + 2 * $macro_halo) / $row_height}]
  expr {$rows * ($width / (2.0 * $tap_distance) + 2) + 8 * $band_rows}
}
set first_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set taps_area [expr {[tap_count $first_side $first_side] * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $taps_area) / $utilization}]

# The columns and channels set the width where the aspect ratio allows; the core is near-square above that
set least_width [expr {8 * $macro_width + [tcl::mathop::+ {*}$channel_shares]}]
set widest [expr {sqrt($core_area * $max_aspect_ratio)}]
set core_width [snap_down [expr {max(sqrt($core_area), min($least_width, $widest))}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect > $max_aspect_ratio} { stage_fail $stage "aspect ratio $aspect over $max_aspect_ratio" }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
stage_log $stage [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps about %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area $taps_area]

# Macro columns: [b0|b1] over [b2|b3], west macro R0 and east macro MY, so pins face the channels
set channel_total [expr {$core_width - 8 * $macro_width}]
set share_total [tcl::mathop::+ {*}$channel_shares]
set channels [lmap share $channel_shares { expr {$channel_total * $share / $share_total} }]
set free_height [expr {$core_height - 2 * $macro_height}]
set block_y [snap_down [expr {$core_margin + $free_height * $south_share}] $macro_grid]
set x [expr {$core_margin}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$x + [lindex $channels $column]}]
  set west_x [snap_down $x $site_width]
  foreach {bank dx dy orient} [list 0 0 $macro_height R0 1 $macro_width $macro_height MY 2 0 0 R0 3 $macro_width 0 MY] {
    set inst [dict get $slots $column,$bank]
    place_macro -macro_name [$inst getName] -location [list [expr {$west_x + $dx}] [expr {$block_y + $dy}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  set x [expr {$west_x + 2 * $macro_width}]
  stage_log $stage [format "column %d: x %.3f to %.3f, y %.3f to %.3f" $column $west_x $x $block_y [expr {$block_y + 2 * $macro_height}]]
}

# Rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps by script where a stretch of a row piece lies beyond the tap reach
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reach [to_dbu $tap_reach]
set site_dbu [to_dbu $site_width]
set tap_dbu [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach centre [dict get $taps_by_row [$box yMin]] {
      if {$centre >= [$box xMin] && $centre <= [$box xMax]} { lappend centres $centre }
    }
  }
  set previous [expr {[$box xMin] - $reach}]
  foreach next [concat [lsort -integer $centres] [expr {[$box xMax] + $reach}]] {
    while {$next - $previous > 2 * $reach} {
      set x [expr {$previous + $reach - $tap_dbu / 2}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_dbu * $site_dbu}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - $tap_dbu)}]
      set tap [odb::dbInst_create $block $tap_master TAP_reach_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
      set previous [expr {$x + $tap_dbu / 2}]
      incr added
    }
    set previous $next
  }
}
stage_log $stage "taps added where a row piece was beyond reach: $added"

# Utilization as built: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
stage_log $stage [format "utilization: %.1f%% of %.0f um2" [expr {100.0 * $used / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

# Pins
proc pin_positions {names from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set places {}
  set i 0
  foreach name $names {
    lappend places $name [expr {$from + ($i + 0.5) * $pitch}]
    incr i
  }
  return $places
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
proc place_edge {edge places} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  foreach {name at} $places {
    switch $edge {
      north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at 0] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $at] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $at] -force_to_die_boundary }
    }
  }
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set middle_x [expr {$die_width / 2}]

# North: ring node and resets west of the clock, issue port east of it
set ring_pins [list ring_rst_n ring_clk ring_in_valid {*}[bus ring_in_data 56] ring_out_valid {*}[bus ring_out_data 56] rst_n]
set issue_pins [list issue_ready issue_valid {*}[bus issue_data 96]]
place_edge north [pin_positions $ring_pins [expr {$core_left + 2}] [expr {$middle_x - 1}]]
place_edge north [list clk $middle_x]
place_edge north [pin_positions $issue_pins [expr {$middle_x + 1}] [expr {$core_right - 2}]]

# South: operand bus by lane from the west, slots 0 to 2 side by side in each lane, valid at the east end
set operand_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set slot 0} {$slot < 3} {incr slot} {
    for {set bit 0} {$bit < 32} {incr bit} { lappend operand_pins "operand_data\[[expr {256 * $slot + 32 * $lane + $bit}]\]" }
  }
}
lappend operand_pins operand_valid
place_edge south [pin_positions $operand_pins [expr {$core_left + 1}] [expr {$core_right - 1}]]

# East: scalar writeback level with the scalar file in the north band, vector writeback along the banks
set scalar_wb_pins [list wb_scalar_valid {*}[bus wb_scalar_wave 3] {*}[bus wb_scalar_reg 6] {*}[bus wb_scalar_data 32]]
set vector_wb_pins [list wb_valid {*}[bus wb_wave 3] {*}[bus wb_reg 6] {*}[bus wb_half 2] {*}[bus wb_mask 8] {*}[bus wb_data 256]]
set banks_top [expr {$block_y + 2 * $macro_height}]
place_edge east [pin_positions [lreverse $scalar_wb_pins] [expr {$banks_top + 2}] [expr {$core_top - 2}]]
place_edge east [pin_positions [lreverse $vector_wb_pins] [expr {$block_y - 4}] [expr {$banks_top}]]

# West: scan
set scan_pins [list scan_en {*}[bus scan_in 8] {*}[bus scan_out 8]]
place_edge west [pin_positions $scan_pins [expr {$block_y}] [expr {$banks_top}]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { stage_fail $stage "ports without a pin: [lrange $unplaced 0 9]" }

# Macros inside the core, apart, and with every pin on an M4 track
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] { dict set m4_tracks $y 1 }
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail $stage "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      stage_fail $stage "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $m4_tracks $centre]} { stage_fail $stage "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks" }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build_dir/1_floorplan.odb
stage_log $stage "floorplan written"
