# Detailed routing on the global routes

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set stage route
file delete $build_dir/reports/$stage.txt
read_db $build_dir/8_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
stage_log $stage "router violations: $violations"

# Hold on the extracted routes. The ends that routing left under the margin get cells in the gaps
# between the placed cells, which keep their places and sizes, and only the nets that changed are
# routed again.
proc time_extracted_routes {} {
  global platform_dir flow_sdc build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/route.spef
  read_sdc $flow_sdc
  read_spef $build_dir/route.spef
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
time_extracted_routes
stage_log $stage "extracted: [slack_summary]"
for {set round 1} {$round <= 3 && [worst_hold] < $hold_margin} {incr round} {
  foreach net [$block getNets] { set routed_pins([$net getName]) [net_pins $net] }
  set routed_status {}
  foreach inst [$block getInsts] {
    dict set routed_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_hold_in_place $hold_margin $hold_setup_keep
  detailed_placement
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $routed_status [$inst getName]]} {
      lassign [dict get $routed_status [$inst getName]] status untouchable
      $inst setPlacementStatus $status
      $inst setDoNotTouch $untouchable
    } else {
      incr added
    }
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[info exists routed_pins([$net getName])] && $routed_pins([$net getName]) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  time_extracted_routes
  stage_log $stage "hold round $round on the routes: $added cells added, $changed nets routed again, router violations: $violations"
  stage_log $stage "extracted: [slack_summary]"
}

# The via strips along the macro edges have served
set strips 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
    odb::dbObstruction_destroy $obstruction
    incr strips
  }
}
stage_log $stage "via strips removed: $strips"

check_placement -verbose
check_supplies $stage
write_db $build_dir/9_route.odb
stage_log $stage "routed design written"
if {$violations} { stage_fail $stage "$violations violations left by the router, listed in route_drc.rpt" }
