# Power grid: M1/M2 rails, straps M5 to M9, M9 straps as the block's supply pins

source [file join [file dirname [info script]] setup.tcl]
set stage pdn
file delete $build_dir/reports/$stage.txt
read_db $build_dir/1_floorplan.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
# The kit's RC table leaves M8 and M9 without resistance, which stops the drop analysis. Sign-off
# takes 0.4 ohm a square on both, which is 1.0e-2 at their 40 nm width.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# At the worst bump offset the east macro column is 46 um from its nearest bump column, so the
# current runs east on M6 and M8 and climbs from the macros through M6 and M7. M6 and M7 straps
# have the widest width in their width table, and M8/M9 straps the widest the layers allow, with the
# 1.0 um spacing that this width needs between VDD and VSS.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps over each macro's M4 supply stripes
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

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
# offsets, then on a fine grid around the worst, and the worst offset is the one signed off. The
# rails are swept apart, which covers every offset of VSS against VDD as well.
source [file join [file dirname [info script]] feed_points.tcl]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc drop_at {net offset_x offset_y} {
  global build_dir die_width die_height supply_volts stage
  set points [feed_points $net $die_width $die_height $offset_x $offset_y]
  if {![llength $points]} { stage_fail $stage "no M9 strap of $net lies under a bump at offset $offset_x $offset_y" }
  set vsrc [open $build_dir/sweep.$net.vsrc w]
  foreach point $points {
    lassign $point x y width
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
  }
  close $vsrc
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $build_dir/sweep.$net.vsrc
  }
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)\s*(m?V)} $report -> drop unit]} {
    stage_fail $stage "no drop figure for $net at offset $offset_x $offset_y"
  }
  if {$unit eq "mV"} { set drop [expr {$drop / 1000.0}] }
  return [expr {100.0 * $drop / $supply_volts}]
}

set sweep [open $build_dir/reports/bump_offsets.txt w]
foreach net {VDD VSS} {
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
        set percent [drop_at $net $offset_x $offset_y]
        puts $sweep [format "%s %6.2f %6.2f %6.3f" $net $offset_x $offset_y $percent]
        if {$percent > [lindex $worst 0]} { set worst [list $percent $offset_x $offset_y] }
      }
    }
  }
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
