# Worst shift-mode paths of a final layout at one corner, in the sign-off timer with sign-off's
# extracted parasitics: setup and hold over the whole design, and hold on the shift links whose launch
# and capture scan flops both sit behind a clock gate. It changes nothing and checks nothing.
#
# Input: LINKS_DEF (final DEF), LINKS_SPEF (sign-off's parasitics at the corner), LINKS_CORNER
# (slow or fast), LINKS_MODE (shift by default).

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set corner $::env(LINKS_CORNER)
set mode [expr {[info exists ::env(LINKS_MODE)] ? $::env(LINKS_MODE) : "shift"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(LINKS_DEF)
set spef $::env(LINKS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
# the loads that the constraints set are timed rightly once the parasitics are read again
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Scan flops behind a clock gate: forward from each gate's output through the tree's buffers and
# inverters, in the timer's own objects so that escaped names need no quoting
set gated_clock {}
set gated_scan_in {}
foreach gate [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set todo [get_pins -of_objects $gate -filter "direction==output"]
  while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match SDFH* $master] && [get_property $load lib_pin_name] eq "CLK"} {
        lappend gated_clock $load
        lappend gated_scan_in [get_pins -of_objects $cell -filter "lib_pin_name==SI"]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend todo {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
}
set scan_flops [llength [get_cells -quiet -filter "ref_name=~SDFH*" *]]
puts "scan flops behind a clock gate: [llength $gated_clock] of $scan_flops"

proc describe {label path} {
  if {![llength $path]} { puts "$label: no path"; return }
  set path [lindex $path 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s: %s -> %s, slack %.1f ps" $label $start $end [get_property $path slack]]
}

set sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  describe "worst $mode $check at $corner" [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
}
describe "worst $mode hold at $corner on a shift link between gated scan flops" \
  [find_timing_paths -from $gated_clock -to $gated_scan_in -path_delay min -group_path_count 1 -sort_by_slack]
