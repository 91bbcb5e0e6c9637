# Power grid: M1/M2 rails, straps M5 to M9, M9 straps as the block's supply pins (pdn_grid.tcl)

source [file join [file dirname [info script]] setup.tcl]
set stage pdn
file delete $build_dir/reports/$stage.txt
read_db $build_dir/1_floorplan.odb
read_sdc $flow_sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] pdn_grid.tcl]
pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt} message]} {
    stage_fail $stage "$net grid is not connected: $message"
  }
}

# Static drop on the floorplan's grid at the sign-off load
# The cells are not placed yet, so their power is spread evenly over the taps, which stand in every
# row. This analysis reads about 1.5 times the sign-off drop, mostly inside the macros' M4 pins, and
# the limit is held against it as it stands.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  } elseif {$master eq $tap_cell} {
    lappend taps [$inst getName]
  }
}
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$cell_power_mw * 1e-3 / [llength $taps]}]
}

# Feed points at the worst bump offset
# The outline is no multiple of the bump pitch, so every copy of the block on the chip sees the bumps
# at another offset, with 6 to 12 bumps of a rail over it. Each rail is analysed on a coarse grid of
# offsets and at the offsets just inside each edge of the window where the fewest bumps lie over the
# die, then on a fine grid around the worst of each, and the worst offset is the one signed off. The
# rails are swept apart, which covers every offset of VSS against VDD as well.
source [file join [file dirname [info script]] feed_points.tcl]
lassign [die_size] die_width die_height
set sweep [open $build_dir/reports/bump_offsets.txt w]
foreach net {VDD VSS} {
  if {[catch {worst_bump_offset $net $supply_volts $build_dir/sweep $sweep} worst]} { stage_fail $stage $worst }
  lassign $worst percent offset_x offset_y
  set bumps [llength [bump_centres $die_width $die_height $offset_x $offset_y]]
  stage_log $stage [format "drop %s: %.3f%% of %.2f V at the worst bump offset, bumps from (%.2f, %.2f) um on, %d over the block" \
    $net $percent $supply_volts $offset_x $offset_y $bumps]
  if {$percent > $drop_limit_pct} { stage_fail $stage "$net drop over $drop_limit_pct% at bump offset $offset_x $offset_y" }
  set worst_offset($net) [list $offset_x $offset_y]
}
close $sweep
write_feed_points $build_dir/feed_points.toml $build_dir/feed $die_width $die_height $supply_volts [array get worst_offset]

write_db $build_dir/2_pdn.odb
stage_log $stage "grid written"
