# Scratch route of the changed nets, every other net held as special wiring by splice_routes.py hold

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $build_dir/reports
set log_file $build_dir/reports/eco_route.txt
file delete $log_file

proc eco_log {text} {
  global log_file
  set out [open $log_file a]
  puts $out $text
  close $out
  puts $text
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/eco_held.def
set block [ord::get_db_block]

# Only the changed nets may be regular nets, and none of them may carry wiring yet
set listing [open $build_dir/eco_nets.txt]
set changed [lsearch -all -inline -not -exact [lmap line [split [read $listing] \n] { string trim $line }] ""]
close $listing
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    eco_log "FAIL: $name is no regular net of eco_held.def"
    exit 1
  }
}
set regular 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr regular
  if {[lsearch -exact $changed [$net getName]] < 0} {
    eco_log "FAIL: [$net getName] is a regular net but not a changed one"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    eco_log "FAIL: [$net getName] is already routed"
    exit 1
  }
}
eco_log "changed nets to route: $regular"

set_routing_layers -signal $signal_layers -clock $clock_layers

# V4 strips along the macro pin edges, as in the base route. Held V4 vias under the strips are
# reported by the router as faults among fixed shapes, which it does not count.
set tech [ord::get_db_tech]
set keepout [expr {round($pin_via_keepout * [$block getDbUnitsPerMicron])}]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  lappend strips [odb::dbObstruction_create $block [$tech findLayer V4] [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]]
  lappend strips [odb::dbObstruction_create $block [$tech findLayer V4] [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]]
}

# Held clock wiring keeps its non-default spacing. The held DEF carries the clock nets as special
# wiring without their rule, so each shape that was drawn with the rule (not a TAPER piece) gets an
# obstruction on its layer, grown by the rule's spacing less the layer's own. The effective width keeps
# the grown obstruction out of the wide rows of the layer's spacing table.
set rule_listing $build_dir/eco_held_ndr.txt
if {![file exists $rule_listing]} {
  eco_log "FAIL: $rule_listing is missing, so the clock nets' spacing cannot be kept"
  exit 1
}
set listing [open $rule_listing]
set rule_lines [split [read $listing] \n]
close $listing

set rule_spacing [dict create]
set rule_boxes {}
set rule_shapes 0
foreach line $rule_lines {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
  switch -- [lindex $fields 0] {
    spacing {
      lassign $fields - rule layer spacing
      dict set rule_spacing $rule $layer $spacing
    }
    rect {
      lassign $fields - rule name layer x1 y1 x2 y2
      lappend rule_boxes [list $rule $name $layer $x1 $y1 $x2 $y2]
      incr rule_shapes
    }
    via {
      lassign $fields - rule name via_name x y
      set via [$block findVia $via_name]
      if {$via eq "NULL"} { set via [$tech findVia $via_name] }
      if {$via eq "NULL"} {
        eco_log "FAIL: $rule_listing names via $via_name, which is neither in the DEF nor in the LEF"
        exit 1
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend rule_boxes [list $rule $name [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      incr rule_shapes
    }
    default {
      eco_log "FAIL: unreadable line in $rule_listing: $line"
      exit 1
    }
  }
}

set clock_keepouts {}
set kept_nets [dict create]
foreach box $rule_boxes {
  lassign $box rule name layer_name x1 y1 x2 y2
  if {![dict exists $rule_spacing $rule $layer_name]} continue
  set layer [$tech findLayer $layer_name]
  set grow [expr {[dict get $rule_spacing $rule $layer_name] - [$layer getSpacing [$layer getWidth]]}]
  if {$grow <= 0} continue
  set obstruction [odb::dbObstruction_create $block $layer \
    [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  $obstruction setEffectiveWidth [$layer getWidth]
  lappend clock_keepouts $obstruction
  dict set kept_nets $name 1
}
eco_log "clock spacing kept around $rule_shapes held shapes of [dict size $kept_nets] nets, by [llength $clock_keepouts] obstructions"

global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
set drc_report $build_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set all_violations [detailed_route_num_drvs]

# Count only the violations that name a changed net. The others lie among held shapes and the clock
# obstructions, which overlap their own wires and square off their corners, and no routing can mend them.
set changed_names [dict create]
foreach name $changed { dict set changed_names [[$block findNet $name] getName] 1 }
set listed 0
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} { incr listed }
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $changed_names [string range $source 4 end]]} {
        incr violations
        break
      }
    }
  }
  close $report
}

# Spares whose pins the violations on changed nets touch, for the ECO to pass over in another attempt
set avoid [open $build_dir/eco_route_avoid.txt w]
if {$violations && [file exists $drc_report]} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $drc_report]
  set lines [split [read $report] \n]
  close $report
  set names {}
  set sources {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    set margin [expr {round(0.5 * $dbu)}]
    set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source] || ![dict exists $changed_names [string range $source 4 end]]} continue
      foreach iterm [[$block findNet [string range $source 4 end]] getITerms] {
        set inst [$iterm getInst]
        if {![string match "${spare_prefix}*" [$inst getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] <= [lindex $box 2] && [$cell xMax] >= [lindex $box 0] && [$cell yMin] <= [lindex $box 3] && [$cell yMax] >= [lindex $box 1]} {
          dict set names [$inst getName] 1
        }
      }
    }
  }
  foreach name [dict keys $names] { puts $avoid $name }
  eco_log "spares at the violations: [join [dict keys $names] {, }]"
}
close $avoid

if {$listed != $all_violations} {
  eco_log "FAIL: the router counts $all_violations violations and [file tail $drc_report] lists $listed"
  exit 1
}
eco_log "router violations: $violations on changed nets, [expr {$all_violations - $violations}] among held shapes only"
foreach strip $strips { odb::dbObstruction_destroy $strip }
foreach obstruction $clock_keepouts { odb::dbObstruction_destroy $obstruction }

# Antenna ratios of the new wiring. The kit's LEFs may carry no antenna rules, and the checker then
# finds nothing, so that case is logged as unchecked rather than as a pass.
set antenna_rules 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
if {$antenna_rules} {
  set antenna_nets 0
  foreach name $changed {
    if {[check_antennas -net $name]} {
      incr antenna_nets
      eco_log "antenna violation on $name"
    }
  }
  eco_log "changed nets with antenna violations: $antenna_nets"
} else {
  eco_log "antenna ratios not checked: no routing layer of the technology LEF has antenna rules"
}

set unrouted {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
write_def $build_dir/eco_routed.def
eco_log "routed DEF written"
if {[llength $unrouted]} {
  eco_log "FAIL: left without wiring: $unrouted"
  exit 1
}
if {$violations} {
  eco_log "FAIL: $violations violations left by the router, listed in eco_route_drc.rpt"
  exit 1
}
