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
