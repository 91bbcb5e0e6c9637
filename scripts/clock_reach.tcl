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

# Every instance's check clock pins, by kind (macro, gate, register): a dict of kind to a list of
# {pin edge reached}, where reached is 1 when the edge arrives there with a finite time
proc clock_reach {} {
  set by_master [dict create]
  set found [dict create macro {} gate {} register {}]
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
  dict for {kind entries} [clock_reach] {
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
    unconstrained endpoints [llength [dict get $findings unconstrained]],\
    unclocked register pins [llength [dict get $findings unclocked]]"
  return $misses
}
