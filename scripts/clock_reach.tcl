# Clock coverage in the timer, shared by the clock coverage check and the model check: every clock pin
# of a setup or recovery check reached by its active edge through enabled arcs, and the endpoints
# that check_setup finds unconstrained.

# Clock pins of a library cell's setup and recovery checks, each with its active edge (rise or fall)
proc clock_check_pins {lib_cell} {
  set pins {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] ni {setup recovery}} continue
    set pin [[$arc_set from] name]
    foreach arc [$arc_set timing_arcs] {
      set entry [list $pin [$arc from_edge_name]]
      if {$entry ni $pins} { lappend pins $entry }
    }
  }
  return $pins
}

# Nets driven by a tie cell
proc tie_nets {} {
  set nets [dict create]
  foreach inst [get_cells *] {
    if {![regexp {^TIE(LO|HI)} [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
  }
  return $nets
}

# Every instance's check clock pins, by kind (macro, gate, register): a dict of kind to a list of
# {pin edge reached}, where reached is 1 when the edge arrives there with a finite time. A spare_
# register whose clock check pins are all on tie nets is left out, under exempt as a dict of its name
# to those pins; once a spare is clocked it is checked like any other register.
proc clock_reach {} {
  set by_master [dict create]
  set found [dict create macro {} gate {} register {} exempt {}]
  set ties [tie_nets]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $by_master $master]} {
      set lib_cell [get_lib_cells -quiet */$master]
      if {[llength $lib_cell] != 1} {
        dict set by_master $master [list none {}]
      } else {
        set lib_cell [lindex $lib_cell 0]
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master ne "NULL" && [$db_master isBlock]} {
          set kind macro
        } elseif {[string match ICG* $master]} {
          set kind gate
        } else {
          set kind register
        }
        dict set by_master $master [list $kind [clock_check_pins $lib_cell]]
      }
    }
    lassign [dict get $by_master $master] kind pins
    set name [get_full_name $inst]
    if {$kind eq "register" && [string match spare_* $name] && [llength $pins]} {
      set tied {}
      foreach entry $pins {
        set pin_name "$name/[lindex $entry 0]"
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net ne "" && [dict exists $ties [get_full_name $net]] && $pin_name ni $tied} { lappend tied $pin_name }
      }
      if {[llength $tied] == [llength [lsort -unique [lmap entry $pins { lindex $entry 0 }]]]} {
        dict set found exempt $name $tied
        continue
      }
    }
    foreach entry $pins {
      lassign $entry pin_name edge
      set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
      if {$pin eq ""} { error "no pin $pin_name on [get_full_name $inst]" }
      set arrival [get_property $pin arrival_max_$edge]
      set reached [expr {![string match *INF $arrival]}]
      dict lappend found $kind [list [get_full_name $pin] $edge $reached]
    }
  }
  return $found
}

# Unconstrained endpoints and unclocked register pins by check_setup, as a dict of the two lists of
# names; every line of its report is read, or the call fails
proc setup_findings {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  set found [dict create unconstrained {} unclocked {}]
  set counts [dict create unconstrained 0 unclocked 0]
  set kind ""
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set kind unconstrained
      dict incr counts $kind $count
    } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      set kind unclocked
      dict incr counts $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend found $kind $name
    } else {
      error "unparsed line of check_setup: $line"
    }
  }
  foreach kind {unconstrained unclocked} {
    if {[dict get $counts $kind] != [llength [dict get $found $kind]]} {
      error "check_setup counted [dict get $counts $kind] $kind pins and named [llength [dict get $found $kind]]"
    }
  }
  return $found
}

# One summary line and the first misses of each kind; returns the number of misses
proc report_clock_reach {label} {
  set misses 0
  set counts {}
  # check_setup first: it builds the timing graph, which the arrival queries need
  set findings [setup_findings]
  set reach [clock_reach]
  set exempt [dict get $reach exempt]
  dict unset reach exempt

  # check_setup names the tied spares' clock pins as unclocked; only those are taken off its list
  set tied_pins [concat {*}[dict values $exempt]]
  dict set findings unclocked [lmap name [dict get $findings unclocked] {
    if {$name in $tied_pins} continue
    set name
  }]

  dict for {kind entries} $reach {
    set reached 0
    foreach entry $entries {
      lassign $entry name edge ok
      if {$ok} {
        incr reached
      } else {
        if {$misses < 20} { puts "unreached $label $kind $name ($edge edge)" }
        incr misses
      }
    }
    lappend counts "$kind $reached/[llength $entries]"
  }
  dict for {kind names} $findings {
    foreach name [lrange $names 0 19] { puts "$kind $label $name" }
    incr misses [llength $names]
  }
  puts "clocking $label: clock pins reached by their active edge: [join $counts {, }];\
    tied spare registers left out [dict size $exempt];\
    unconstrained endpoints [llength [dict get $findings unconstrained]],\
    unclocked register pins [llength [dict get $findings unclocked]]"
  return $misses
}

# Register instance by its name as written or as in the RTL (no escapes, no synthesis suffix)
proc find_register {name} {
  set wanted [string map {\\ ""} $name]
  set matches {}
  foreach inst [get_cells *] {
    set full [string map {\\ ""} [get_full_name $inst]]
    if {$full eq $wanted || [regsub {\$_[A-Za-z0-9_]+_$} $full ""] eq $wanted} { lappend matches $inst }
  }
  if {[llength $matches] != 1} { error "[llength $matches] instances named $name" }
  return [lindex $matches 0]
}

# Clock gate in front of a clock pin, through buffers and inverters; empty when the clock comes from
# a port, a tie or any other cell
proc clock_gate_of {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} { return [get_full_name $inst] }
    if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} { return "" }
    set pin [get_pins [get_full_name $inst]/A]
  }
  return ""
}

# Named registers that must be clocked as the reference is: each check clock pin reached by its
# active edge and behind the reference's clock gate. One line a pin; returns the number of misses.
proc report_required {label names reference} {
  set reference_gate ""
  if {$reference ne ""} {
    set inst [find_register $reference]
    set lib_cell [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
    set pin_name [lindex [clock_check_pins $lib_cell] 0 0]
    set reference_gate [clock_gate_of [get_pins [get_full_name $inst]/$pin_name]]
    if {$reference_gate eq ""} { error "no clock gate in front of $reference" }
  }
  set misses 0
  foreach name $names {
    set inst [find_register $name]
    set lib_cell [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
    set pins [clock_check_pins $lib_cell]
    if {![llength $pins]} { error "$name has no clock check pin" }
    foreach entry $pins {
      lassign $entry pin_name edge
      set pin [get_pins [get_full_name $inst]/$pin_name]
      set gate [clock_gate_of $pin]
      set problems {}
      if {[string match *INF [get_property $pin arrival_max_$edge]]} { lappend problems "$edge edge not reached" }
      if {$reference ne "" && $gate ne $reference_gate} {
        lappend problems "behind [expr {$gate eq "" ? "no clock gate" : $gate}], not $reference_gate as $reference"
      }
      if {[llength $problems]} {
        puts "required $label $name/$pin_name: MISS, [join $problems {, }]"
        incr misses
      } else {
        set behind [expr {$gate eq "" ? "no clock gate" : $gate}]
        puts "required $label $name/$pin_name: $edge edge reached, behind $behind[expr {$reference ne "" ? " as $reference" : ""}]"
      }
    }
  }
  return $misses
}
