# Skew and insertion delay of each clock at each corner, from a timed session with propagated clocks

# Rising-edge arrival at a clock pin, early and late, from the timer's report
proc clock_pin_arrival {pin scene clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising arrival of $clock at [get_full_name $pin] in scene $scene: [string trim $text]"
}

# Flip-flop clock pins of a clock; clock gates and macros are left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
    lappend pins $pin
  }
  return $pins
}

# Writes one line per clock and corner, with nominal figures (midway between the early and late
# arrivals, which carry the 5% derates) and the late spread that setup sees. Returns the rows.
proc report_clock_tree {file scenes} {
  set rows {}
  set out [open $file w]
  puts $out [format "%-9s %-6s %6s %9s %9s %9s %9s %9s" clock corner flops "first ps" "last ps" "mean ps" "skew ps" "late ps"]
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} { error "clock $clock reaches no flip-flop" }
    foreach scene $scenes {
      set nominal {}
      set late {}
      foreach pin $pins {
        lassign [clock_pin_arrival $pin $scene $clock] early latest
        lappend nominal [expr {($early + $latest) / 2.0}]
        lappend late $latest
      }
      set nominal [lsort -real $nominal]
      set late [lsort -real $late]
      set first [lindex $nominal 0]
      set last [lindex $nominal end]
      set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
      set late_spread [expr {[lindex $late end] - [lindex $late 0]}]
      puts $out [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $scene [llength $pins] $first $last $mean [expr {$last - $first}] $late_spread]
      lappend rows [list $clock $scene [llength $pins] $first $last $mean [expr {$last - $first}] $late_spread]
    }
  }
  close $out
  return $rows
}

# Each macro's clock pins against the mean of the flip-flops that drive its inputs, nominal
proc report_macro_clock_lead {file scene master clock} {
  set out [open $file w]
  puts $out [format "%-36s %10s %10s %9s" macro "macro ps" "drivers ps" "lead ps"]
  set leads {}
  foreach inst [get_cells -filter "ref_name==$master"] {
    set name [get_full_name $inst]
    set macro_arrivals {}
    foreach pin [get_pins $name/?clk] {
      lassign [clock_pin_arrival $pin $scene $clock] early late
      lappend macro_arrivals [expr {($early + $late) / 2.0}]
    }
    set driver_arrivals {}
    foreach pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only] {
      if {[get_property $pin direction] ne "input"} continue
      if {![string match */CLK [get_full_name $pin]]} continue
      lassign [clock_pin_arrival $pin $scene $clock] early late
      lappend driver_arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $driver_arrivals]} { error "no register drives $name" }
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    set driver_mean [expr {[tcl::mathop::+ {*}$driver_arrivals] / [llength $driver_arrivals]}]
    puts $out [format "%-36s %10.1f %10.1f %9.1f" $name $macro_mean $driver_mean [expr {$driver_mean - $macro_mean}]]
    lappend leads [expr {$driver_mean - $macro_mean}]
  }
  close $out
  return $leads
}
