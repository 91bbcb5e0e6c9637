# The ECO's final database and netlist from the spliced DEF, then timing on extracted wires

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] .. scripts clock_tree_report.tcl]
set stage eco_final
file delete $build_dir/reports/$stage.txt

# The spliced DEF is the layout; the database is read from it
read_def $build_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

check_placement -verbose
check_macros $stage $macro_master
check_supplies $stage
check_constraints $stage

# Scan chains, traced back from scan_out, in the stitch report's form
set report [open $build_dir/reports/scan_stitch.txt w]
foreach chain {0 1 2 3 4 5 6 7} {
  set net [$block findNet "scan_out\[$chain\]"]
  set members {}
  while {[llength $members] < 100000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set members [linsert $members 0 $inst]
      set net [[pin_of $inst SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set net [[pin_of $inst A] getNet]
    } else {
      stage_fail $stage "chain $chain passes through [$inst getName] ($master)"
    }
  }
  if {![llength $members] || [$net getName] ne "scan_in\[$chain\]"} {
    stage_fail $stage "chain $chain does not reach scan_in\[$chain\]"
  }
  set clock [register_clock [lindex $members 0]]
  puts $report "chain $chain on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

write_db $build_dir/10_final.odb
write_verilog $build_dir/final.v
stage_log $stage "final design written"

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_sdc $flow_sdc
read_spef $build_dir/final.spef
stage_log $stage "extracted: [slack_summary]"
foreach row [report_clock_tree $build_dir/reports/clock_tree_final.txt {slow fast}] {
  lassign $row clock scene flops first last mean skew late
  stage_log $stage [format "clock %s at %s: %d flops, insertion %.1f ps, skew %.1f ps" $clock $scene $flops $mean $skew]
}

# The change's own paths: wb_half into the reserved flops, and the qualified mask registers
proc end_slack {pins kind scene} {
  set paths [find_timing_paths -to $pins -path_delay $kind -scene $scene]
  if {![llength $paths]} { error "no $kind path to the change's registers at $scene" }
  get_property [lindex $paths 0] slack
}
set reserved [get_pins "${spare_prefix}wb_half_*/D"]
set masks [get_pins {u_col*.u_write.stage2_halves*/D}]
if {[llength $reserved] != 2 || [llength $masks] == 0} { stage_fail $stage "the change's registers are not found" }
set report [open $build_dir/reports/eco_paths.rpt w]
foreach scene {slow fast} {
  stage_log $stage [format "wb_half into the reserved flops at %s: setup %.1f ps, hold %.1f ps" $scene \
    [end_slack $reserved max $scene] [end_slack $reserved min $scene]]
  stage_log $stage [format "mask registers at %s: setup %.1f ps, hold %.1f ps" $scene \
    [end_slack $masks max $scene] [end_slack $masks min $scene]]
  foreach kind {max min} {
    with_output_to_variable text { report_checks -through [get_nets {wb_half*}] -path_delay $kind -scene $scene -format full_clock_expanded -digits 1 }
    puts $report $text
    with_output_to_variable text { report_checks -to $masks -path_delay $kind -scene $scene -format full_clock_expanded -digits 1 }
    puts $report $text
  }
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
