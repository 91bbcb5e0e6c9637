# One side of the model check: the block's timing model in a small top, or the block's own netlist and
# parasitics, timed with one hand-off constraints file. Prints the worst slack of each port group.

source [file join [file dirname [info script]] handoff_timing.tcl]
source [file join [file dirname [info script]] clock_reach.tcl]
set views $::env(HANDOFF_OUT)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set sdc $::env(CHECK_SDC)
set label [expr {[info exists ::env(CHECK_LABEL)] && $::env(CHECK_LABEL) ne "" ? $::env(CHECK_LABEL) : $side}]

if {$side eq "flat"} {
  read_block $views $corner

} elseif {$side eq "model"} {
  # The top holds one instance of the model, each port wired to the pin of its name
  set channel [open $views/$design.v]
  set netlist [read $channel]
  close $channel
  set start [string first "module $design " $netlist]
  set body [string range $netlist $start [string first endmodule $netlist $start]]
  set declarations {}
  set connections {}
  foreach {line direction range names} [regexp -all -inline -line {^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);} $body] {
    foreach name [split [string map {" " ""} $names] ,] {
      lappend declarations "  $direction $range $name;"
      lappend connections "    .$name\($name\)"
    }
  }
  if {![llength $connections]} { error "$views/$design.v declares no ports of $design" }
  set top_file $::env(CHECK_RUN)/model_top_$corner.v
  set channel [open $top_file w]
  puts $channel "module model_top ([join [lmap entry $connections { regsub {^\s+\.(\S+)\(.*} $entry {\1} }] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $channel endmodule
  close $channel

  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $views/$design.lef
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $top_file
  link_design model_top

} else {
  error "unknown side $side"
}

read_sdc $sdc
if {$side eq "flat"} { read_spef $views/$design.spef }
report_group_slacks $label

# Constraint coverage: every port and endpoint constrained. Unclocked register pins are the clock
# coverage's below, which leaves out the spare flops whose clock pin is on a tie.
with_output_to_variable text {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -loops
}
set findings [string trim $text]
puts "setup check: [expr {$findings eq "" ? "clean" : "findings"}]"
if {$findings ne ""} { puts $findings }

# Clock coverage: every check clock pin reached by its active edge, no endpoint unconstrained
set misses [report_clock_reach $label]
puts "clocking result: [expr {$misses ? "FAIL, $misses misses" : "pass"}]"

# The reset rows of the model check are listed for a cause that this shows still holds: each reset
# port reaches, through buffers only, the clear pins of its own synchroniser and nothing else.
if {$label eq "flat"} {
  set stray 0
  foreach {port synchroniser} $reset_synchronisers {
    set sinks [port_sinks $port]
    set clears 0
    foreach sink $sinks {
      lassign $sink inst pin
      if {[string match "${synchroniser}.*" $inst] && $pin in {RESETN SETN}} {
        incr clears
      } else {
        puts "reset stray: $port reaches $inst/$pin"
        incr stray
      }
    }
    puts "reset reach $port: [llength $sinks] pins, $clears clear pins of $synchroniser"
    if {!$clears} { incr stray }
  }
  puts "reset cause: [expr {$stray ? "FAIL, $stray pins outside the synchronisers' clear pins" : "pass"}]"
}

# The macro's typical-only view takes 10% at sign-off; this shows whether any port path passes a macro
if {$label eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro_master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro_master]
  report_group_slacks macro
  unset_timing_derate
}
