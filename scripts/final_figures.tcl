# Figures of the final layout that sign-off does not hold: utilization, aspect ratio, SLVT share,
# skew and insertion delay. Reads final.def and fails on a figure out of its bound.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir clock_tree_report.tcl]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $pnr_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area: standard cells, taps and macros over the core, fill left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set aspect [expr {max($width, $height) / min($width, $height)}]
set share [expr {double($slvt) / $cells}]

# Clocks on extracted wires. The constraints come after the extraction, so that the port budgets
# count from the register nearest the mean arrival on these wires, and the wires are read again for
# the loads that they set.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/figures.spef
read_sdc $flow_sdc
read_spef $pnr_dir/figures.spef
set rows [report_clock_tree $pnr_dir/reports/clock_tree_figures.txt {slow fast}]
set leads {}
foreach scene {slow fast} {
  dict set leads $scene [report_macro_clock_lead $pnr_dir/reports/macro_clock_figures_$scene.txt $scene $macro_master clk]
}

set failed 0
puts "figure                       value"
puts [format "utilization                  %.1f %% of %.0f um2" [expr {100.0 * $used / $core_area}] $core_area]
puts [format "aspect ratio                 %.3f (core %.3f x %.3f um, at most %.2f)" $aspect $width $height $max_aspect_ratio]
puts [format "cells                        %d" $cells]
puts [format "SLVT share                   %.1f %% (%d cells, at most %.0f %%)" [expr {100 * $share}] $slvt [expr {100 * $slvt_share_limit}]]
foreach row $rows {
  lassign $row clock scene flops first last mean skew late
  puts [format "%-28s insertion %.1f ps, skew %.1f ps (%d flip-flops)" "clock $clock at $scene" $mean $skew $flops]
}
dict for {scene list} $leads {
  puts [format "%-28s %.1f to %.1f ps" "macro clock lead at $scene" [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}
if {$aspect > $max_aspect_ratio} { puts "FAIL: aspect ratio over $max_aspect_ratio"; set failed 1 }
if {$share > $slvt_share_limit} { puts "FAIL: SLVT share over $slvt_share_limit"; set failed 1 }
if {$failed} { exit 1 }
