# Netlist tracing shared by the scan scripts

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set start $net
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[info exists clock_port_of([$net getName])]} { return $clock_port_of([$net getName]) }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      set clock_port_of([$start getName]) $port
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set next NULL
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# Clocks of the registers whose outputs reach a net through logic alone
proc clocks_behind {net} {
  global clocks_of_net
  if {$net eq "NULL"} { return {} }
  set key [$net getName]
  if {[info exists clocks_of_net($key)]} { return $clocks_of_net($key) }
  set clocks_of_net($key) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set cell [$driver getInst]
  set master [$cell getMaster]
  if {[$master isBlock]} { return {} }
  if {[$master isSequential]} {
    set clocks [list [register_clock $cell]]
  } else {
    set clocks {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { lappend clocks {*}[clocks_behind [$iterm getNet]] }
    }
    set clocks [lsort -unique $clocks]
  }
  set clocks_of_net($key) $clocks
  return $clocks
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return NULL
}

proc register_clock {inst} {
  set clock_pin [pin_of $inst CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
  clock_port [$clock_pin getNet]
}

# Registers that a net reaches through logic, up to a count
proc registers_ahead {net limit} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $found] < $limit && [llength $seen] < 4000} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
        if {[lsearch -exact $found $cell] < 0} { lappend found $cell }
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# First stage of a synchroniser: it captures from the other clock and feeds one register of its own clock
proc is_first_sync_stage {inst} {
  set data [pin_of $inst D]
  if {$data eq "NULL"} { return 0 }
  set own_clock [register_clock $inst]
  set foreign 0
  foreach clock [clocks_behind [$data getNet]] {
    if {$clock ne "" && $own_clock ne "" && $clock ne $own_clock} { set foreign 1 }
  }
  if {!$foreign} { return 0 }
  set output [pin_of $inst QN]
  if {$output eq "NULL"} { return 0 }
  set ahead [registers_ahead [$output getNet] 2]
  expr {[llength $ahead] == 1 && [register_clock [lindex $ahead 0]] eq $own_clock}
}
