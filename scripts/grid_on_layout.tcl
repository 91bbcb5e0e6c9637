# Static drop of the grade's power grid on a routed layout, with sign-off's instance powers

set script_dir [file dirname [info script]]
set flow_dir [file join $script_dir .. flow]
source [file join $flow_dir config.tcl]
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "build/pnr/10_final.odb"}]
set power_report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "build/signoff/tarweed_rf/power/instances.tsv"}]
set out_dir [expr {[info exists ::env(GRID_DIR)] ? $::env(GRID_DIR) : "build/grid"}]
file mkdir $out_dir
set summary [open $out_dir/grid_on_layout.txt w]

proc note {text} {
  puts $::summary $text
  flush $::summary
  puts $text
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
# The drop analysis draws no current from a cell that has no Liberty view, whatever power it is given.
foreach lib $slow_libs { read_liberty $lib }
read_db $layout_db
set block [ord::get_db_block]

# Grid of the grade in place of the layout's own
# pdngen -ripup takes the rails too. They come back unchanged, and with the 850 MHz settings the
# rebuilt special wiring equals that of the routed layout.
source [file join $flow_dir pdn_grid.tcl]
pdngen -ripup
pdngen
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    error "$net grid is not connected: $message"
  }
}

# Instance powers
# The report's names carry no escapes. Macros take the grade's figure instead of the report's.
set report [open $power_report]
set total_column [lsearch [split [gets $report] \t] total_w]
set powers [dict create]
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields $total_column]
}
close $report

set clock_scale [expr {$grade_clock_mhz / $signoff_power_mhz}]
set macros {}
set cells {}
set cell_watts 0.0
set unlisted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $name
    continue
  }
  set key [string map {\\ {}} $name]
  if {[dict exists $powers $key]} {
    set watts [expr {[dict get $powers $key] * $clock_scale}]
  } else {
    set watts 0.0
    incr unlisted
  }
  lappend cells $name $watts
  set cell_watts [expr {$cell_watts + $watts}]
}
set macro_watts [expr {[llength $macros] * $macro_power_mw * 1e-3}]
note [format "layout %s, grid of the %s grade, powers from %s" $layout_db $flow_grade $power_report]
note [format "cells %.2f mW at %.0f MHz (%d instances without a figure, taken as 0), macros %d x %.2f mW" \
  [expr {$cell_watts * 1e3}] $grade_clock_mhz $unlisted [llength $macros] $macro_power_mw]

# Loads: the cells at the grade's clock, then scaled up so that the block draws the ceiling
set loads [list [format "%.0fMHz" $grade_clock_mhz] 1.0]
if {$power_ceiling_mw ne ""} {
  lappend loads ceiling [expr {($power_ceiling_mw * 1e-3 - $macro_watts) / $cell_watts}]
}

proc set_loads {cell_factor} {
  global cells macros macro_power_mw
  foreach {name watts} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $cell_factor}]
  }
  foreach name $macros {
    set_pdnsim_inst_power -inst $name -power [expr {$macro_power_mw * 1e-3}]
  }
}

# Worst instance pin of a rail in the voltage file: {drop_percent instance x y}
proc worst_pin {net voltage_file} {
  global supply_volts
  set worst {-1 {} 0 0}
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
  }
  close $csv
  lset worst 0 [expr {100.0 * [lindex $worst 0] / $supply_volts}]
  return $worst
}

# Bump offsets of the layout's own feed points, which sign-off reads, from the comments that
# write_feed_points puts in
set stage_offsets {}
set stage_feed [file join [file dirname $layout_db] feed_points.toml]
if {[file exists $stage_feed]} {
  set toml [open $stage_feed]
  foreach line [split [read $toml] \n] {
    if {[regexp {^# (VDD|VSS) bumps from \(([-0-9.]+), ([-0-9.]+)\)} $line -> net offset_x offset_y]} {
      dict set stage_offsets $net [list $offset_x $offset_y]
    }
  }
  close $toml
}

# Drop at the worst bump offset of each rail, as the pdn stage finds it, and at the offsets that
# sign-off was given. The sweep searches around its coarse worst only, so the given offsets count
# for the worst as well.
source [file join $flow_dir feed_points.tcl]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {load cell_factor} $loads {
  set_loads $cell_factor
  set block_mw [expr {($cell_watts * $cell_factor + $macro_watts) * 1e3}]
  set sweep [open $out_dir/bump_offsets.$load.txt w]
  foreach net {VDD VSS} {
    set worst [worst_bump_offset $net $supply_volts $out_dir/sweep $sweep]
    if {[dict exists $stage_offsets $net]} {
      lassign [dict get $stage_offsets $net] offset_x offset_y
      set percent [drop_at $net $supply_volts $offset_x $offset_y $out_dir/stage]
      puts $sweep [format "%s %6.2f %6.2f %6.3f" $net $offset_x $offset_y $percent]
      note [format "%s %s: %.3f%% at the offset of %s, bumps from (%.2f, %.2f) um on" $net $load \
        $percent $stage_feed $offset_x $offset_y]
      if {$percent > [lindex $worst 0]} { set worst [list $percent $offset_x $offset_y] }
    }
    lassign $worst percent offset_x offset_y
    drop_at $net $supply_volts $offset_x $offset_y $out_dir/feed.$load
    analyze_power_grid -net $net -vsrc $out_dir/feed.$load.$net.vsrc -voltage_file $out_dir/voltage.$load.$net.csv \
      -enable_em -em_outfile $out_dir/current.$load.$net.csv
    lassign [worst_pin $net $out_dir/voltage.$load.$net.csv] pin_percent inst x y
    set master [[[$block findInst $inst] getMaster] getName]
    note [format "%s %s: %.3f%% of %.2f V at %.1f mW, bumps from (%.2f, %.2f) um on; worst pin %.3f%%, %s (%s) at (%.2f, %.2f) um" \
      $net $load $percent $supply_volts $block_mw $offset_x $offset_y $pin_percent $inst $master $x $y]
  }
  close $sweep
}
close $summary
