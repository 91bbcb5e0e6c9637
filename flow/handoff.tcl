# Hand-off views of a routed layout: the block step, then one timing model a mode and corner

source [file join [file dirname [info script]] config.tcl]
set step $::env(HANDOFF_STEP)
set layout_dir $::env(HANDOFF_PNR)
set out_dir $::env(HANDOFF_OUT)

# Typical cells beside the slow ones; the macro's view is typical already
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# Each timing model is written with its own corner alone. With several corners loaded, a fast
# model can take the slow clock-to-output, which hides hold misses at the top.
# A model step names its corner, its constraints and the model that it writes: HANDOFF_CORNER,
# HANDOFF_MODEL_SDC and HANDOFF_MODEL (the library is named after the file).
if {$step eq "block"} {
  set corner slow
} elseif {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set model_sdc $::env(HANDOFF_MODEL_SDC)
  set model $::env(HANDOFF_MODEL)
} else {
  puts "FAIL: unknown hand-off step $step"
  exit 1
}
if {$corner ni {slow typical fast}} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
set timing_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set stage handoff
file delete $build_dir/reports/$stage.txt
file mkdir $out_dir

proc check_view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    stage_fail handoff "[file tail $path] is missing or empty"
  }
  stage_log handoff [format "view %s: %d bytes" [file tail $path] [file size $path]]
}

read_db $layout_dir/10_final.odb
set spef $out_dir/$design.spef

if {$step eq "block"} {
  # Parasitics
  # The kit has one rules file, so one extraction serves every corner.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  check_view $spef

  # Netlist without the physical-only cells, which have no timing views
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$design.v
  check_view $out_dir/$design.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  check_view $out_dir/$design.lef
  exit
}

# Timing model, from one of the variants of the hand-off constraints that leave out the clock
# uncertainty and the driving cells (a driving cell on the clock port would count into every arc):
# the functional mode's with scan_en held low, scan shift's with scan_en free at the shift period, and
# for scan_en's crossing into the ring domain the same with ring_clk ideal (scripts/handoff_constraints.tcl).
if {![file exists $model_sdc]} { stage_fail $stage "$model_sdc is missing" }
read_spef $spef
read_sdc $model_sdc
read_spef $spef
stage_log $stage "slack with [file tail $model_sdc] at $corner: [slack_summary]"
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design $model
check_view $model
