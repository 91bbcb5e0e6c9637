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

# A register's flat RTL name: the instance name without escapes and without synthesis's cell suffix
proc register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Za-z0-9_]+_$} $name {} name
  return $name
}

# Synchroniser stages, found by their wrapper instances in the RTL (scripts/synchronisers.py writes
# the list beside the synthesized netlist): each first stage and the register that resolves it
set synchroniser_list [file join [file dirname $::env(SYNTH_NETLIST)] synchronisers.tcl]
if {![file exists $synchroniser_list]} { error "no synchroniser list at $synchroniser_list" }
source $synchroniser_list
array unset sync_next_stage
foreach pair $synchroniser_pairs {
  lassign $pair first following
  set sync_next_stage($first) $following
}

# First stage of a synchroniser: its output can change at any time, so only its next stage reads it
proc is_first_sync_stage {inst} {
  global sync_next_stage
  info exists sync_next_stage([register_name $inst])
}

# A spare flop stays off the chains while its clock pin is on a tie cell
proc is_idle_spare {inst} {
  global spare_prefix
  if {![string match "${spare_prefix}*" [$inst getName]]} { return 0 }
  set clock_pin [pin_of $inst CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return 0 }
  set driver [[$clock_pin getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}
