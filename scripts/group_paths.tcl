# Worst setup path of each interface group at the slow corner, on a layout stage's database with its
# wires estimated, in one mode. It changes nothing. Input: GROUP_DB (database), GROUP_WIRES (placement
# or global_routing), GROUP_MODE (func or shift), GROUP_LABEL (for the report).

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage group_paths
set label $::env(GROUP_LABEL)
read_db $::env(GROUP_DB)
use_extraction_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set wires $::env(GROUP_WIRES)
if {$wires eq "global_routing"} { global_route -allow_congestion }

# Paths by where they start and end; ports have no hierarchy separator
proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}
proc worst_path {selection kind} {
  foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set from_port [is_port [get_property $path startpoint]]
    set to_port [is_port [get_property $path endpoint]]
    if {$kind eq "internal" && ($from_port || $to_port)} continue
    return $path
  }
  return {}
}

set groups {
  internal   {{-from clk -to clk} internal}
  issue      {{-from {issue_valid issue_data[*]}} any}
  ready      {{-to issue_ready} any}
  operand    {{-to {operand_valid operand_data[*]}} any}
  writeback  {{-from {wb_valid wb_wave[*] wb_reg[*] wb_mask[*] wb_data[*]}} any}
  scalar     {{-from {wb_scalar_valid wb_scalar_wave[*] wb_scalar_reg[*] wb_scalar_data[*]}} any}
  ring_in    {{-from {ring_in_valid ring_in_data[*]}} any}
  ring_out   {{-to {ring_out_valid ring_out_data[*]}} any}
  ring       {{-from ring_clk -to ring_clk} internal}
  core_ring  {{-from clk -to ring_clk} internal}
  ring_core  {{-from ring_clk -to clk} internal}
  scan_in    {{-from {scan_in[*]}} any}
  scan_out   {{-to {scan_out[*]}} any}
  scan_en    {{-from scan_en} any}
}

# Constraints add up in a session, so each mode has a session of its own.
set mode $::env(GROUP_MODE)
set report [open $build_dir/reports/group_paths_${label}_$mode.rpt w]
# read twice, so that the reference registers are chosen on the estimated wires
read_sdc $constraints_dir/$mode.sdc
estimate_parasitics -$wires
read_sdc $constraints_dir/$mode.sdc
estimate_parasitics -$wires
dict for {group entry} $groups {
  lassign $entry selection kind
  set resolved {}
  foreach {option objects} $selection {
    if {$objects in {clk ring_clk}} {
      lappend resolved $option [get_clocks $objects]
    } else {
      lappend resolved $option [get_ports $objects]
    }
  }
  if {$mode eq "shift" && $group ni {scan_in scan_out scan_en core_ring ring_core}} continue
  set path [worst_path $resolved $kind]
  if {$path eq {}} {
    stage_log $stage [format "group %-4s %-10s none" $mode $group]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  stage_log $stage [format "group %-4s %-10s %8.1f ps  %s -> %s" $mode $group \
    [get_property $path slack] $start $end]
  puts $report "\n#### $mode $group"
  with_output_to_variable text {
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $report $text
}
close $report
