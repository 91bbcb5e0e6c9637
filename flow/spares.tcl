# Spare cells after global placement: generic clusters on a grid over the standard-cell area, and
# two flops reserved for wb_half beside the write stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage spares
file delete $build_dir/reports/$stage.txt
read_db $build_dir/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Macro columns and the band they fill
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { stage_fail $stage "no macro found" }
set band_bottom Inf
set band_top -Inf
set columns {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros] {
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
  set last [lindex $columns end]
  if {[llength $columns] && [$box xMin] <= [lindex $last 1]} {
    lset columns end 1 [expr {max([lindex $last 1], [$box xMax])}]
  } else {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
stage_log $stage [format "%d macro columns, band %.2f to %.2f um" [llength $columns] [um $band_bottom] [um $band_top]]

# Regions as {name x0 y0 x1 y1 kind}. Channel clusters keep off the strips along the macro pin
# edges, where the macro inputs' hold buffers and the channels' overflow go.
set keepout [dbu $spare_pin_keepout]
set halo [dbu $macro_halo]
set regions {}
set edges [list [$core xMin]]
foreach column $columns { lappend edges {*}$column }
lappend edges [$core xMax]
for {set index 0} {$index <= [llength $columns]} {incr index} {
  set left [lindex $edges [expr {2 * $index}]]
  set right [lindex $edges [expr {2 * $index + 1}]]
  if {$index > 0} { incr left $keepout }
  if {$index < [llength $columns]} { incr right -$keepout }
  if {$right - $left < [dbu 3.0]} { stage_fail $stage "channel $index has no room for spares" }
  lappend regions [list "channel$index" $left $band_bottom $right $band_top channel]
}
lappend regions [list north [$core xMin] [expr {$band_top + $halo}] [$core xMax] [$core yMax] band]
lappend regions [list south [$core xMin] [$core yMin] [$core xMax] [expr {$band_bottom - $halo}] band]

# Cluster centres: one column of clusters down each channel, a grid over each band. Band clusters
# east of the last macro column form the east strip beside the wb_* pins.
set east_edge [lindex $columns end 1]
set sites {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 kind
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$kind eq "channel"} {
    set across 1
    set down [expr {max(1, int(ceil([um $height] / $spare_channel_pitch)))}]
  } else {
    set across [expr {max(1, int(ceil([um $width] / [lindex $spare_band_pitch 0])))}]
    set down [expr {max(1, int(ceil([um $height] / [lindex $spare_band_pitch 1])))}]
  }
  for {set row 0} {$row < $down} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
      set x [expr {$x0 + round(($column + 0.5) * $width / $across)}]
      set y [expr {$y0 + round(($row + 0.5) * $height / $down)}]
      set label $name
      if {$kind eq "band" && $x > $east_edge} { set label "east strip" }
      lappend sites [list $label $x $y $x0 $y0 $x1 $y1]
    }
  }
}

# Each column's mask registers get the nearest clusters not already taken, with more qualifiers.
# Such a cluster moves from its grid point to the registers' centre, kept inside its own region: the
# placer can split the four registers across a band, and from the grid point the qualifiers were then
# out of the ECO's reach of both halves.
set row_limit [dbu $spare_cluster_width]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set extras {}
for {set index 0} {$index < [llength $sites]} {incr index} { dict set extras $index {} }
for {set column 0} {$column < [llength $columns]} {incr column} {
  set x_sum 0
  set y_sum 0
  for {set half 0} {$half < 4} {incr half} {
    set register [$block findInst "u_col$column.u_write.stage2_halves\[$half\]\$_DFF_P_"]
    if {$register eq "NULL"} { stage_fail $stage "no mask register u_col$column.u_write.stage2_halves\[$half\]" }
    lassign [$register getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / 4}]
  set centre_y [expr {$y_sum / 4}]
  set ranked {}
  set index 0
  foreach site $sites {
    lassign $site label x y
    lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index]
    incr index
  }
  set taken 0
  foreach pair [lsort -real -index 0 $ranked] {
    lassign $pair distance index
    if {[llength [dict get $extras $index]]} continue
    dict set extras $index $spare_mask_extra
    lassign [lindex $sites $index] label x y x0 y0 x1 y1
    set moved_x [expr {min(max($centre_x, $x0 + $row_limit / 2), $x1 - $row_limit / 2)}]
    set moved_y [expr {min(max($centre_y, $y0), $y1 - 8 * $row_height)}]
    lset sites $index [list $label $moved_x $moved_y $x0 $y0 $x1 $y1]
    stage_log $stage [format "column %d mask registers: cluster %d, %.1f um from its grid point, moved to %.1f um from their centre" \
      $column $index [um $distance] [um [expr {abs($moved_x - $centre_x) + abs($moved_y - $centre_y)}]]]
    if {[incr taken] == $spare_mask_clusters} break
  }
}

# Cells
proc new_cell {master_name name x y} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {name x y} {
  global block spare_tie
  set tie [new_cell $spare_tie $name $x $y]
  set net [odb::dbNet_create $block "${name}_lo"]
  [pin_of $tie L] connect $net
  lappend ::held $tie $net
  return $net
}

# Ties every input of a cell to the cluster's tie nets, a new tie cell each spare_tie_fanout pins
proc tie_inputs {inst prefix x y} {
  global spare_tie_fanout tie_state
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict get $tie_state loads] >= $spare_tie_fanout || [dict get $tie_state net] eq "NULL"} {
      set count [dict get $tie_state count]
      dict set tie_state net [tie_net "${prefix}tie$count" $x $y]
      dict set tie_state count [incr count]
      dict set tie_state loads 0
    }
    $iterm connect [dict get $tie_state net]
    dict incr tie_state loads
  }
}

set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set held {}
set cluster_count 0
set cell_count 0
set by_kind {}
set by_region {}
set report [open $build_dir/reports/spares.csv w]
puts $report "cluster,region,x_um,y_um,cells"
foreach site $sites {
  lassign $site label centre_x centre_y
  set prefix [format "%sc%02d_" $spare_prefix $cluster_count]
  set kinds [concat $spare_mix [dict get $extras $cluster_count]]
  if {$label in [list "east strip" "channel[llength $columns]"]} { lappend kinds {*}$spare_east_extra }
  set cells {}
  foreach kind $kinds { lappend cells $kind [dict get $spare_masters $kind] }

  # Cells in rows of at most spare_cluster_width, from the cluster's lower left corner
  set x0 [expr {$centre_x - $row_limit / 2}]
  set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
  set y [expr {$centre_y - ($centre_y - [$core yMin]) % $row_height}]
  set x $x0
  set tie_state [dict create net NULL loads 0 count 0]
  set numbers {}
  foreach {kind master} $cells {
    set width [[$db findMaster $master] getWidth]
    if {$x + $width > $x0 + $row_limit} {
      set x $x0
      incr y $row_height
    }
    dict incr numbers $kind
    set inst [new_cell $master "$prefix$kind[expr {[dict get $numbers $kind] - 1}]" $x $y]
    tie_inputs $inst $prefix $x $y
    if {![[$inst getMaster] isSequential]} { lappend held $inst }
    incr x $width
    dict incr by_kind $kind
    dict incr by_region $label
  }
  set placed [expr {[llength $cells] / 2 + [dict get $tie_state count]}]
  dict incr by_kind tie [dict get $tie_state count]
  dict incr by_region $label [dict get $tie_state count]
  incr cell_count $placed
  puts $report [format "%d,%s,%.2f,%.2f,%d" $cluster_count $label [um $centre_x] [um $centre_y] $placed]
  incr cluster_count
}
close $report

# Flops reserved for wb_half
# They stand beside the write-stage register nearest the wb_half pins, on its gated clock and scan
# enable, so that the tree, the scan stitch and hold repair take them in now. D stays tied until the
# packed-write change.
set pin_x 0
set pin_y 0
foreach bit {0 1} {
  set bterm [$block findBTerm "wb_half\[$bit\]"]
  if {$bterm eq "NULL"} { stage_fail $stage "no port wb_half\[$bit\]" }
  set box [$bterm getBBox]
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
lassign [$anchor getLocation] anchor_x anchor_y
set leaf [[pin_of $anchor CLK] getNet]
set tie_state [dict create net NULL loads 0 count 0]
set reserved_prefix "${spare_prefix}wb_half_"
foreach bit {0 1} {
  set flop [new_cell [dict get $spare_masters flop] "$reserved_prefix$bit" [expr {$anchor_x + ($bit + 1) * [dbu 1.35]}] $anchor_y]
  [pin_of $flop CLK] connect $leaf
  [pin_of $flop SE] connect [[pin_of $anchor SE] getNet]
  if {[dict get $tie_state net] eq "NULL"} {
    dict set tie_state net [tie_net "${reserved_prefix}tie" $anchor_x [expr {$anchor_y + $row_height}]]
  }
  [pin_of $flop D] connect [dict get $tie_state net]
  incr cell_count
  dict incr by_kind "reserved flop"
  dict incr by_region "write stage"
}
incr cell_count
dict incr by_kind tie
dict incr by_region "write stage"
stage_log $stage [format "reserved flops beside %s (%.1f um from the wb_half pins), on clock net %s" \
  [$anchor getName] [um $nearest] [$leaf getName]]

# Repair leaves the spare gates, tie cells and tie nets alone. The flops stay free, since the tree
# builder stops on a clock pin of a dont_touch instance.
foreach object $held { $object setDoNotTouch 1 }

# Totals
set design_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr design_cells }
}
set share [expr {100.0 * $cell_count / $design_cells}]
stage_log $stage [format "spares: %d cells in %d clusters and 3 reserved cells, %.2f%% of %d cells" \
  $cell_count $cluster_count $share $design_cells]
stage_log $stage "by kind: $by_kind"
stage_log $stage "by region: $by_region"
if {$share > $spare_share_limit} { stage_fail $stage [format "spares are %.2f%% of the cells, over %.1f%%" $share $spare_share_limit] }

write_db $build_dir/4_spares.odb
stage_log $stage "spares written"
