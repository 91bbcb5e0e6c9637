# Tarweed-RF constraints for every mode, in ps and fF; the mode file sets mode
source /opt/signoff/sdc.tcl

# Speed grade
# The 1 GHz grade's mode files set speed_grade ahead of the mode file; it is cleared at the end, so
# that a later read in the same session takes the 850 MHz grade again.
if {![info exists speed_grade]} {
  set speed_grade base
}
set functional_period [dict get {base 1176.0 fast 1000.0} $speed_grade]

# Clocks
set core_period [dict get [list func $functional_period flow $functional_period shift 10000.0] $mode]
set ring_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the clock gates follow their enables and the banks can be read.
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free at the shift period, as the flow mode does at the functional one. Held
# at 1 on the port, the constant reaches the clock gates' SE pins, and the timer then disables the rising
# CLK to GCLK arc of every ICGx1 in the kit's Liberty ("constant SE=1" in report_disabled_edges): no
# rising edge reaches a register behind a gate, and its shift link is not timed. Free, scan_en times both
# inputs of every scan flop (the shift links, and capture at the shift clock) and its own paths to the
# flops' and the gates' SE pins.

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port delays count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Reserved input bits that drive nothing take their delay against the clock alone: with a reference
# pin the timer turns each of them into an unconstrained endpoint.
proc input_delay {origin bound delay ports} {
  foreach port $ports {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_property $port full_name]]]
    if {[llength $loads]} {
      set_input_delay {*}$origin $bound $delay $port
    } else {
      set_input_delay -clock [lindex $origin 1] $bound $delay $port
    }
  }
}

# Issue port (north)
input_delay $outside -max 530 [get_ports {issue_valid issue_data[*]}]
input_delay $outside -min 0 [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports issue_ready]
set_output_delay {*}$outside -min 0 [get_ports issue_ready]

# Operand bus (south)
set_output_delay {*}$outside -max 590 [get_ports {operand_valid operand_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {operand_valid operand_data[*]}]

# Vector and scalar writeback (east)
input_delay $outside -max 650 [get_ports {wb_*}]
input_delay $outside -min 0 [get_ports {wb_*}]

# Configuration ring (north)
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports (west): chains 0 to 6 shift on clk, chain 7 on ring_clk
set scan_budget [dict get {func 500 flow 500 shift 2500} $mode]
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6} { string cat "scan_in\[" $chain "\]" }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6} { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
if {$mode in {flow shift}} {
  set scan_enable_budget [dict get {base {flow 300 shift 500} fast {flow 300 shift 400}} $speed_grade $mode]
  set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Asynchronous resets and crossings are bounded by one functional core period in every mode
set crossing_bound $functional_period
# The input delays only give the resets a start point; the bounds below replace their checks.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n reaches only the clear pins of its two-stage synchroniser, which retimes the release, so only
# the assertion needs a bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# The reset is asynchronous to clk, so it has no hold relation to check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches only its own synchroniser in the ring domain; the same bound applies.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n]
# Asynchronous to ring_clk as well, so no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Ring-to-core paths end on the request synchroniser or on request fields that the core samples only
# after the synchronised request, at least two core cycles later.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# The same crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core-to-ring paths end on the acknowledge and reset-status synchronisers or on answer data that is
# held until the request falls.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between asynchronous clocks here either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset speed_grade
