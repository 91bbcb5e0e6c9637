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
# VSS reaches macro column 0 from bumps 30 um east of it, so the current runs west on M6 and M8
# and climbs from the macros through M6 and M7. M6 and M7 straps sit at half the M8/M9 pitch, and
# M8/M9 are as wide as their 1.0 um spacing rule allows.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -pitch 5.4 -offset 2.0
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

# Feed points under the bumps
source [file join [file dirname [info script]] feed_points.tcl]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
write_feed_points $build_dir/feed_points.toml $build_dir/feed [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $supply_volts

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
foreach net {VDD VSS} {
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $build_dir/feed.$net.vsrc -voltage_file $build_dir/reports/drop_$net.csv
  }
  puts $report
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)\s*(m?V)} $report -> drop unit]} {
    stage_fail $stage "no drop figure for $net in the analysis"
  }
  if {$unit eq "mV"} { set drop [expr {$drop / 1000.0}] }
  set percent [expr {100.0 * $drop / $supply_volts}]
  stage_log $stage [format "drop %s: %.2f mV, %.3f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply_volts]
  if {$percent > $drop_limit_pct} { stage_fail $stage "$net drop over $drop_limit_pct%" }
}

write_db $build_dir/2_pdn.odb
stage_log $stage "grid written"
