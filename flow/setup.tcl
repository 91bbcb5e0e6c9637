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
# Stages from the clock tree on time both corners; earlier ones the slow corner alone
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $slow_libs { read_liberty $lib }
}

# Steps that take the layout tool's own commands (use_extraction_estimates, repair_hold_missed,
# repair_setup_in_place, repair_hold_in_place) come from the hooks in tools/
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS names no hook file"
}
source $::env(LAYOUT_HOOKS)

# Port budgets count from the register nearest the mean clock arrival (at_mean_arrival in the
# constraints), which is chosen when the constraints are read. They are read again here on the
# present wires, as sign-off reads them after its extraction, and the wires are estimated again for
# the loads that the constraints set. kind is placement or global_routing.
proc read_constraints_on_wires {kind} {
  global flow_sdc
  estimate_parasitics -$kind
  read_sdc $flow_sdc
  estimate_parasitics -$kind
}

# Worst hold slack over the corners, in ps
proc worst_hold {} {
  set worst 1e9
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene [$scene name]] min]])}]
  }
  return $worst
}

# Setup at the slow corner, hold at each corner, in ps
proc slack_summary {} {
  set scenes [lmap scene [get_scenes] { $scene name }]
  set slow [lindex $scenes 0]
  set text [format "setup WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]]
  foreach scene $scenes {
    append text [format ", hold WNS %.1f ps at %s" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  return $text
}
