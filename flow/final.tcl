# Fill, supplies, the final DEF and netlist, then timing on extracted wires

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. scripts clock_tree_report.tcl]
set stage final
file delete $build_dir/reports/$stage.txt
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# Fill every gap in the rows; the taps stay
filler_placement $fill_cells
global_connect

# Every site of every row is covered by a cell, a tap, fill or a macro's halo
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
}
stage_log $stage [format "rows: %.1f um2, cells with taps and fill %.1f um2" [expr {$row_area / $dbu / $dbu}] [expr {$covered / $dbu / $dbu}]]
if {abs($row_area - $covered) > 0.5 * $dbu * $dbu} { stage_fail $stage "rows are not filled" }

check_placement -verbose
check_macros $stage $macro_master
check_supplies $stage
check_threshold_mix $stage

# The DEF and database go before extraction, which drops the router's patches
write_db $build_dir/10_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
stage_log $stage "final design written"

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $flow_sdc
read_spef $build_dir/final.spef
stage_log $stage "extracted: [slack_summary]"
foreach row [report_clock_tree $build_dir/reports/clock_tree_final.txt {slow fast}] {
  lassign $row clock scene flops first last mean skew late
  stage_log $stage [format "clock %s at %s: %d flops, insertion %.1f ps, skew %.1f ps" $clock $scene $flops $mean $skew]
}
foreach scene {slow fast} {
  set leads [report_macro_clock_lead $build_dir/reports/macro_clock_final_$scene.txt $scene $macro_master clk]
  stage_log $stage [format "macro clock lead at %s: %.1f to %.1f ps" $scene [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
set report [open $build_dir/reports/final_paths.rpt w]
foreach scene {slow fast} {
  with_output_to_variable text { report_checks -path_delay max -scene $scene -group_path_count 5 -format full_clock_expanded -digits 1 }
  puts $report $text
  with_output_to_variable text { report_checks -path_delay min -scene $scene -group_path_count 5 -format full_clock_expanded -digits 1 }
  puts $report $text
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
