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

global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
eco_log "router violations: $violations"
foreach strip $strips { odb::dbObstruction_destroy $strip }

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
