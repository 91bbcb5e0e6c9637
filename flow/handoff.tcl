# Hand-off views of a routed layout: the block step, then one timing model a corner

source [file join [file dirname [info script]] config.tcl]
set step $::env(HANDOFF_STEP)
set layout_dir $::env(HANDOFF_PNR)
set out_dir $::env(HANDOFF_OUT)

# Typical cells beside the slow ones; the macro's view is typical already
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# Each timing model is written with its own corner alone. With several corners loaded, a fast
# model can take the slow clock-to-output, which hides hold misses at the top.
set corner [expr {$step eq "block" ? "slow" : $step}]
if {$corner ni {slow typical fast}} {
  puts "FAIL: unknown hand-off step $step"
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
set sdc $out_dir/$design.sdc

if {$step eq "block"} {
  # Parasitics
  # The kit has one rules file, so one extraction serves every corner.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  check_view $spef
  read_spef $spef

  # Functional constraints
  # Written out after reading, so the port delays keep the reference pins of this layout and the
  # file needs neither the mode variable nor the sign-off helper.
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc $sdc
  check_view $sdc
  stage_log $stage "slack at $corner: [slack_summary]"

  # Netlist without the physical-only cells, which have no timing views
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$design.v
  check_view $out_dir/$design.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  check_view $out_dir/$design.lef
  exit
}

# Constraints of the model
# The driving cells go, since write_timing_model can count the clock port's driving cell into
# every arc.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set drives [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {![llength $drives]} { stage_fail $stage "$sdc is empty or sets no driving cell" }
if {[lsearch -regexp $drives {\\$}] >= 0} { stage_fail $stage "a set_driving_cell line of $sdc is continued and cannot be dropped alone" }
set model_sdc $build_dir/model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

# Timing model
read_spef $spef
read_sdc $model_sdc
stage_log $stage "slack at $corner: [slack_summary]"
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
check_view $out_dir/${design}_$corner.lib
