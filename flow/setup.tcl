# Common start of every layout stage

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $build_dir/reports

proc stage_log {stage text} {
  global build_dir
  set out [open $build_dir/reports/$stage.txt a]
  puts $out $text
  close $out
  puts $text
}

# Fails the stage with a message that make shows
proc stage_fail {stage text} {
  stage_log $stage "FAIL: $text"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
