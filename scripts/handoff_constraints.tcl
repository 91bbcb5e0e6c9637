# Hand-off constraints of one mode at one corner, with port budgets against the block's pins

source [file join [file dirname [info script]] handoff_timing.tcl]
set views $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} { error "unknown mode $mode" }

# Sign-off's constraints on the extracted layout, without derate. The parasitics are read again
# after the constraints, since the loads that they set are timed wrongly until then.
read_block $views $corner
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
read_spef $views/$design.spef
unset_timing_derate

# The specification's budgets count from the mean clock arrival at the registers. Sign-off takes it
# at the register nearest the mean (at_mean_arrival), whose early and late arrivals differ by the
# clock port's drive and the tree's rise and fall, so both are carried over.
set latency [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  set pin $::clock_arrival::chosen($key)
  dict set latency $clock early [format %.1f [get_property $pin arrival_min_rise]]
  dict set latency $clock late [format %.1f [get_property $pin arrival_max_rise]]
  dict set latency $clock pin [get_full_name $pin]
}
foreach clock {clk ring_clk} {
  if {![dict exists $latency $clock]} { error "the constraints chose no reference register for $clock" }
  puts "latency $clock early [dict get $latency $clock early] late [dict get $latency $clock late] at [dict get $latency $clock pin]"
}
report_group_slacks signoff

# Budgets of the specification, in ps after the mean clock arrival: max and min
set functional_period [dict get {base 1176.0 compact 1176.0 fast 1000.0} $flow_grade]
set core_period [dict get [list func $functional_period shift 10000.0] $mode]
set scan_budget [dict get {func 500 shift 2500} $mode]
set budgets [list \
  "Issue port (north)" clk input {issue_valid issue_data[*]} 530 0 \
  "" clk output {issue_ready} 470 0 \
  "Operand bus (south)" clk output {operand_valid operand_data[*]} 590 0 \
  "Vector and scalar writeback (east)" clk input {wb_*} 650 0 \
  "Configuration ring (north)" ring_clk input {ring_in_valid ring_in_data[*]} 4000 0 \
  "" ring_clk output {ring_out_valid ring_out_data[*]} 4000 0 \
  "Scan ports (west): chains 0 to 6 shift on clk, chain 7 on ring_clk" clk input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $scan_budget 0 \
  "" clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $scan_budget 0 \
  "" ring_clk input {scan_in[7]} $scan_budget 0 \
  "" ring_clk output {scan_out[7]} $scan_budget 0]
if {$mode eq "shift"} {
  set scan_enable_budget [dict get {base 500 compact 500 fast 400} $flow_grade]
  lappend budgets "Scan enable in shift mode: $scan_enable_budget ps, as its ring-domain paths keep the crossing bound" \
    clk input {scan_en} $scan_enable_budget 0
}

# The exceptions close the sign-off constraints and name no reference pin
set channel [open constraints/tarweed_rf.sdc]
set lines [split [string trimright [read $channel]] \n]
close $channel
set first [lsearch -exact $lines "# Asynchronous resets and crossings are bounded by one functional core period in every mode"]
if {$first < 0} { error "constraints/tarweed_rf.sdc has no section of resets and crossings" }
# The bound is the grade's functional period, written out as a number
set exceptions [lrange $lines $first end-1]
if {[lindex $lines end] ne "unset speed_grade"} { error "constraints/tarweed_rf.sdc does not end by clearing the speed grade" }
set exceptions [lmap line $exceptions { string map [list {$functional_period} $functional_period] $line }]
if {[lsearch -regexp $exceptions {reference_pin|at_mean_arrival|\$outside|\$mode}] >= 0} {
  error "the resets and crossings of constraints/tarweed_rf.sdc depend on the mode or a reference pin"
}

# The ring domain's register clock pins and their mean slew at this corner, for the crossing variant
set ring_slews [lmap pin [all_registers -clock ring_clk -clock_pins] { get_property $pin slew_max_rise }]
if {![llength $ring_slews]} { error "no register clock pin of ring_clk" }
set ring_slew [format %.1f [expr {[::tcl::mathop::+ {*}$ring_slews] / double([llength $ring_slews])}]]
puts "ring clock slew at the registers: mean $ring_slew ps over [llength $ring_slews] pins"

# Variants: full (the hand-off file), model (no uncertainty, no driving cell) and crossing (the model
# variant with ring_clk ideal at its registers' mean slew)
proc write_handoff_sdc {path variant} {
  global mode corner latency core_period budgets views design exceptions ring_slew
  set with_boundary [expr {$variant eq "full"}]
  set out [open $path w]
  set mode_words [dict get {func "functional mode, scan_en held low" shift "scan shift, scan_en free"} $mode]
  puts $out "# Tarweed-RF hand-off constraints: $mode_words, $corner corner (ps, fF)"
  puts $out "# Written by scripts/handoff_constraints.tcl from the views in $views"
  puts $out "#"
  puts $out "# Port delays are against the clock at the block's pins. The specification's budgets count"
  puts $out "# from the clock at the registers, taken at the register nearest the mean arrival, which the"
  puts $out "# clock reaches [dict get $latency clk early] to [dict get $latency clk late] ps after the clk pin at this corner"
  puts $out "# ([dict get $latency ring_clk early] to [dict get $latency ring_clk late] ps after ring_clk). Input delays add that"
  puts $out "# arrival and output delays take it off, the late one for -max and the early one for -min, as"
  puts $out "# sign-off times a reference register. No derate is set; the chip applies its own."
  if {!$with_boundary} {
    puts $out "# Timing model variant: no clock uncertainty and no driving cell, so that neither enters the arcs."
  }
  if {$variant eq "crossing"} {
    puts $out "# Crossing variant: ring_clk ideal, so that the arcs of scan_en against ring_clk carry no ring clock"
    puts $out "# insertion, as the block bounds that crossing without clock latency. Only those arcs are taken."
  }

  puts $out "\n# Clocks"
  puts $out "create_clock -name clk -period $core_period \[get_ports clk\]"
  puts $out "create_clock -name ring_clk -period 10000.0 \[get_ports ring_clk\]"
  if {$variant eq "crossing"} {
    puts $out "set_propagated_clock \[get_clocks clk\]"
    puts $out "# the mean slew at the ring domain's register clock pins at this corner, for their setup times"
    puts $out "set_clock_transition $ring_slew \[get_clocks ring_clk\]"
  } else {
    puts $out "set_propagated_clock \[all_clocks\]"
  }
  if {$with_boundary} {
    puts $out "# The block's own uncertainty; a chip timing the block replaces it with its own."
    puts $out "set_clock_uncertainty -setup 35 \[all_clocks\]"
    puts $out "set_clock_uncertainty -hold 8 \[all_clocks\]"
  }

  puts $out "\n# Scan enable"
  if {$mode eq "func"} {
    puts $out "# Functional mode holds scan_en low, so the clock gates follow their enables and the banks can be read."
    puts $out "set_case_analysis 0 \[get_ports scan_en\]"
  } else {
    puts $out "# Shift mode leaves scan_en free at the shift period. Held at 1, the constant reaches the clock"
    puts $out "# gates' SE pins, and the timer then disables the rising CLK to GCLK arc of every ICGx1 in the kit's"
    puts $out "# Liberty, so that no rising edge reaches a register behind a gate. Free, it times both inputs of"
    puts $out "# every scan flop and its own paths to the flops' and the gates' SE pins; its budget is below."
  }

  puts $out "\n# Boundary drive and load"
  if {$with_boundary} {
    puts $out "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"
  }
  puts $out "set_load 5.0 \[all_outputs\]"

  foreach {title clock direction ports max min} $budgets {
    if {$title ne ""} { puts $out "\n# $title" }
    set early [dict get $latency $clock early]
    set late [dict get $latency $clock late]
    if {$direction eq "input"} {
      set max [expr {$max + $late}]
      set min [expr {$min + $early}]
    } else {
      set max [expr {$max - $late}]
      set min [expr {$min - $early}]
    }
    set ports [list $ports]
    puts $out [format "set_%s_delay -clock %s -max %.1f \[get_ports %s\]" $direction $clock $max $ports]
    puts $out [format "set_%s_delay -clock %s -min %.1f \[get_ports %s\]" $direction $clock $min $ports]
  }

  # Resets and crossings as the block is signed off, so that their reasons stay with them
  puts $out ""
  puts $out [join $exceptions \n]
  close $out
}

write_handoff_sdc $views/${design}_${mode}_$corner.sdc full
# The variants that the mode's timing model at this corner is written from
file mkdir $views/run
write_handoff_sdc $views/run/model_${mode}_$corner.sdc model
if {$mode eq "shift"} {
  write_handoff_sdc $views/run/model_${mode}_crossing_$corner.sdc crossing
}
puts "written $views/${design}_${mode}_$corner.sdc"
