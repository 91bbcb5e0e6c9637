# Diagnosis of the hold buffers in a layout: for each chain of buffers that hold repair inserted,
# the register or port that launches into it, the pin that it ends on, and the clock leaves (the
# clock buffers that drive the launch and capture registers' clock pins). Prints a summary and
# writes one line a chain to reports/hold_buffers.tsv. It changes nothing.
#
# Input: HOLD_DEF (default build/pnr/final.def). Hold buffers are recognised by the instance names
# that the repair gives them (hold*). A routed DEF is extracted; an unrouted one gets placement
# estimates. Skew, hold requirement and slack are read at the fast corner, where hold binds.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set database [expr {[info exists ::env(HOLD_DEF)] ? $::env(HOLD_DEF) : "$pnr_dir/final.def"}]
if {![file exists $database]} { puts "FAIL: no layout $database"; exit 1 }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $database
set block [ord::get_db_block]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
# The constraints come after the wires, so that the port budgets count from the register nearest
# the mean arrival on them (as sign-off reads them), and the wires are read again for the loads that
# the constraints set.
set ::clock_tree_built 1
set routed 0
foreach net [lrange [$block getNets] 0 200] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $pnr_dir hold_buffers.spef]
  write_spef $spef
  read_sdc $flow_sdc
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  read_sdc $flow_sdc
  estimate_parasitics -placement
}

# Hold at the fast corner into a pin from a register: {capture clock (late, less the pessimism that
# the common part of the tree removes, plus the hold uncertainty) minus launch clock (early), hold
# requirement, slack} in ps. The first is what the data path must outlast, less its own hold time.
proc hold_figures {pin_name launch} {
  set pin [get_pins -quiet $pin_name]
  set clock_pin [expr {$launch eq "" ? "" : [get_pins -quiet "$launch/CLK"]}]
  if {$pin eq ""} { return {} }
  set ends [find_timing_paths -to $pin -path_delay min -corner fast]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  # only a register's own hold check has a capture clock path; the path end is read in full before
  # any other query, which may start a new search and free it
  if {![$end is_check] || [$end is_unconstrained]} { return {} }
  set hold [expr {1e12 * [$end margin]}]
  set capture [expr {1e12 * [$end data_required_time] - $hold}]
  set slack [expr {1e12 * [$end slack]}]
  if {$clock_pin eq ""} { return [list - $hold $slack] }
  set launch_arrival [get_property $clock_pin arrival_min_rise]
  list [expr {$capture - $launch_arrival}] $hold $slack
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|HB)} $master]}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
  return NULL
}
# The clock buffer that drives a register's clock pin, or the port
proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "-" }
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "-" }
    return [[$driver getInst] getName]
  }
  return "-"
}
# The clock gate above a register's clock pin, up through the tree's buffers, or "ungated"
proc clock_gate_of {inst} {
  global gate_of_net
  set net NULL
  foreach iterm [$inst getITerms] { if {[[$iterm getMTerm] getName] eq "CLK"} { set net [$iterm getNet] } }
  set path {}
  while {$net ne "NULL"} {
    if {[info exists gate_of_net([$net getName])]} { set gate $gate_of_net([$net getName]); break }
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set gate ungated; break }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { set gate [$cell getName]; break }
    set net [input_net $cell]
  }
  if {![info exists gate]} { set gate ungated }
  foreach name $path { set gate_of_net($name) $gate }
  return $gate
}
proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[$master isSequential]} { return register }
  return logic
}

# Chains: the first hold buffer of each, walked back past other buffers to the real driver, and
# forward to the first pin that is not a buffer's
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend hold_cells $inst }
}
if {![llength $hold_cells]} { puts "FAIL: no hold buffer (hold*) in $database"; exit 1 }

set seen {}
set rows {}
foreach cell $hold_cells {
  if {[dict exists $seen [$cell getName]]} continue
  # back to the driver
  set inst $cell
  set count 0
  while 1 {
    set net [input_net $inst]
    if {$net eq "NULL"} { set source "-"; set source_kind none; break }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      set source "port:[[lindex [$net getBTerms] 0] getName]"; set source_kind port; break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set source "-"; set source_kind none; break }
    set previous [$driver getInst]
    if {[is_buffer $previous] && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      set inst $previous
      continue
    }
    set source [$previous getName]
    set source_kind [kind_of $previous]
    set source_inst $previous
    break
  }
  # forward through the chain of buffers to its ends
  set ends {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[string match hold* [$current getName]]} { dict set seen [$current getName] 1; incr count }
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend ends [list "port:[$bterm getName]" port -] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} { lappend todo $load; continue }
      set pin [[$iterm getMTerm] getName]
      lappend ends [list "[$load getName]/$pin" [kind_of $load] [expr {[kind_of $load] eq "register" ? [clock_leaf $load] : "-"}]]
    }
  }
  set source_leaf [expr {$source_kind eq "register" ? [clock_leaf $source_inst] : "-"}]
  foreach end $ends {
    lassign $end pin kind leaf
    set pin_name [lindex [split $pin /] end]
    if {$kind eq "register" && $pin_name eq "SI"} {
      set class shift
    } elseif {$kind eq "register"} {
      set class "functional, register $pin_name"
    } else {
      set class $kind
    }
    set figures [expr {$kind eq "register" ? [hold_figures $pin [expr {$source_kind eq "register" ? [$source_inst getName] : ""}]] : {}}]
    if {![llength $figures]} { set figures {- - -} }
    lappend rows [list [expr {double($count) / [llength $ends]}] $source $source_kind $source_leaf $pin $class $leaf {*}$figures]
  }
}

# One line a chain end, with the fast-corner figures
file mkdir $pnr_dir/reports
set out [open $pnr_dir/reports/hold_buffers.tsv w]
puts $out "buffers_share\tsource\tsource_kind\tsource_leaf\tend\tclass\tend_leaf\tcapture_minus_launch_ps\thold_ps\tslack_ps"
foreach row $rows { puts $out [join $row \t] }
close $out

set summary {}
set leaves {}
set spread {}
set unbuffered {}
foreach row $rows {
  lassign $row count source source_kind source_leaf pin class leaf skew hold slack
  set key $class
  if {$class eq "shift"} {
    set key [expr {$source_leaf eq $leaf ? "shift, launch and capture on one leaf" : "shift, launch and capture on two leaves"}]
    dict set leaves "$source_leaf -> $leaf" [expr {[dict exists $leaves "$source_leaf -> $leaf"] ? [dict get $leaves "$source_leaf -> $leaf"] + $count : $count}]
  } elseif {$source_kind eq "port"} {
    set key "$class from an input port"
  } elseif {$source_kind eq "macro"} {
    set key "$class from a macro"
  }
  dict incr summary "$key: chain ends" 1
  dict set summary "$key: buffers" [expr {[dict exists $summary "$key: buffers"] ? [dict get $summary "$key: buffers"] + $count : $count}]
  if {$slack ne "-"} { dict lappend spread $key [list $skew $hold $slack] }
}
puts "hold buffers: [llength $hold_cells] in $database"
puts "by where the chain ends (a chain's buffers are shared out over its ends)"
foreach key [lsort [dict keys $summary]] { puts [format "  %-62s %7.0f" $key [dict get $summary $key]] }
proc median {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values -]]
  if {![llength $values]} { return "-" }
  format %.1f [lindex $values [expr {[llength $values] / 2}]]
}
puts "medians at the fast corner after repair (ps): capture-minus-launch clock arrival, hold requirement, slack"
dict for {key list} $spread {
  puts [format "  %-58s c-l %6s  hold %6s  slack %6s" $key [median [lmap x $list {lindex $x 0}]] \
    [median [lmap x $list {lindex $x 1}]] [median [lmap x $list {lindex $x 2}]]]
}

# Every shift link, buffered or not: the register before each scan flop's SI, through buffers
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set net [$iterm getNet] } }
  set buffered 0
  set source NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[is_buffer $cell]} {
      if {[string match hold* [$cell getName]]} { set buffered 1 }
      set net [input_net $cell]
      continue
    }
    if {[kind_of $cell] eq "register"} { set source $cell }
    break
  }
  if {$source eq "NULL"} continue
  if {[clock_leaf $source] eq [clock_leaf $inst]} {
    set key "one leaf"
  } elseif {[clock_gate_of $source] eq [clock_gate_of $inst]} {
    set key "two leaves, one clock gate"
  } else {
    set key "two leaves, two clock gates"
  }
  dict incr links "$key, [expr {$buffered ? "hold-buffered" : "unbuffered"}]" 1
  if {!$buffered} {
    set figures [hold_figures "[$inst getName]/SI" [$source getName]]
    if {[llength $figures]} { dict lappend unbuffered $key $figures }
  }
}
puts "shift links (scan flop to scan flop)"
foreach key [lsort [dict keys $links]] { puts [format "  %-52s %6d" $key [dict get $links $key]] }
puts "unbuffered shift links, medians at the fast corner (ps)"
dict for {key list} $unbuffered {
  puts [format "  %-52s c-l %6s  hold %6s  slack %6s" $key [median [lmap x $list {lindex $x 0}]] \
    [median [lmap x $list {lindex $x 1}]] [median [lmap x $list {lindex $x 2}]]]
}

puts "busiest leaf pairs of the shift chains (launch leaf -> capture leaf: buffers)"
set pairs {}
dict for {pair count} $leaves { lappend pairs [list $pair $count] }
foreach pair [lrange [lsort -real -decreasing -index 1 $pairs] 0 9] { puts [format "  %s: %.0f" [lindex $pair 0] [lindex $pair 1]] }
