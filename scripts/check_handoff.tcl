# Reads the hand-off views back in a fresh session and fails on a missing or malformed one

set design tarweed_rf
set views_dir $::env(HANDOFF_OUT)
set corners {slow typical fast}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Netlist ports, bit by bit
set channel [open $views_dir/$design.v]
set netlist [read $channel]
close $channel
set start [string first "module $design " $netlist]
set end [string first endmodule $netlist $start]
if {$start < 0 || $end < 0} { fail "$design.v holds no module $design" }
set body [string range $netlist $start $end]
set ports 0
foreach {-> range} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*[^;]+;} $body] {
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr ports [expr {abs($high - $low) + 1}]
  } else {
    incr ports
  }
}

# Abstract: signal pins on the edges, supplies on M9, blockages on every routing layer
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef holds no macro $design"
} else {
  set width [$master getWidth]
  set height [$master getHeight]
  set signal_pins 0
  set off_edge {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
      lappend supplies "[$mterm getName] on $layers"
      if {$layers ne "M9"} { fail "supply pin [$mterm getName] is on $layers, not M9" }
      continue
    }
    incr signal_pins
    set on_edge 0
    foreach box $boxes {
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} { set on_edge 1 }
    }
    if {!$on_edge} { lappend off_edge [$mterm getName] }
  }
  puts "check lef: $signal_pins signal pins, netlist $ports ports; supplies: [join $supplies {, }]"
  if {$signal_pins != $ports} { fail "$design.lef has $signal_pins signal pins for $ports ports in $design.v" }
  if {[llength $supplies] != 2} { fail "$design.lef has [llength $supplies] supply pins, not VDD and VSS" }
  if {[llength $off_edge]} { fail "[llength $off_edge] signal pins off the edge, first [lindex $off_edge 0]" }
  set blocked [lsort -unique [lmap obs [$master getObstructions] { [$obs getTechLayer] getName }]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { fail "$design.lef has no blockage on $layer" }
  }
}

# Timing models, one a mode and corner: both clocks with their clock-to-output arcs and setup on
# issue_data in each; in the shift models also the setup and hold of scan_en and scan_in and the
# clock-to-output arcs of scan_out, which the functional models, written with scan_en held low, lack
# at scan_en.
foreach mode {func shift} {
  foreach corner $corners {
    set library ${design}_${mode}_$corner
    read_liberty $views_dir/$library.lib
    set cell [lindex [get_lib_cells -quiet $library/$design] 0]
    if {$cell eq ""} {
      fail "$library.lib holds no cell $design"
      continue
    }
    set outputs {clk 0 ring_clk 0}
    set counts {issue_setup 0 scan_en_setup 0 scan_en_hold 0 scan_in_setup 0 scan_in_hold 0 scan_out 0}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      if {$from eq "NULL"} continue
      set from [$from name]
      set to [[$arcs to] name]
      set role [$arcs role]
      if {$role eq "Reg Clk to Q" && [dict exists $outputs $from]} { dict incr outputs $from }
      if {$role eq "Reg Clk to Q" && [string match {scan_out\[*\]} $to]} { dict incr counts scan_out }
      if {$role eq "setup" && $from eq "clk" && [string match {issue_data\[*\]} $to]} { dict incr counts issue_setup }
      foreach check {setup hold} {
        if {$role ne $check} continue
        if {$to eq "scan_en"} { dict incr counts scan_en_$check }
        if {[string match {scan_in\[*\]} $to]} { dict incr counts scan_in_$check }
      }
    }
    puts "check $library.lib: [llength [get_lib_pins $library/$design/*]] pins,\
      clock-to-output arcs clk [dict get $outputs clk] ring_clk [dict get $outputs ring_clk],\
      [join [lmap {key value} $counts { format "%s %d" [string map {_ " "} $key] $value }] {, }]"
    dict for {clock count} $outputs {
      if {![llength [get_lib_pins -quiet $library/$design/$clock]]} { fail "$library.lib has no pin $clock" }
      if {!$count} { fail "$library.lib has no clock-to-output arc from $clock" }
    }
    if {![dict get $counts issue_setup]} { fail "$library.lib has no setup arc on issue_data" }
    if {$mode eq "shift"} {
      foreach key {scan_en_setup scan_en_hold scan_in_setup scan_in_hold scan_out} {
        if {![dict get $counts $key]} { fail "$library.lib has no [string map {_ " "} $key] arc" }
      }
    } elseif {[dict get $counts scan_en_setup] || [dict get $counts scan_en_hold]} {
      fail "$library.lib, a functional model, has an arc on scan_en"
    }
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: hand-off views of $views_dir pass"
