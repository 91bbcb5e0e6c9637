# ECO round on the placed design: the edits of ECO_EDITS, then repair and legal placement of what changed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set stage eco
file delete $build_dir/reports/$stage.txt
read_db $build_dir/6_placed.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Cells already placed stay; the edits give new cells a rough place and the legaliser moves only them
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
source $::env(ECO_EDITS)
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_cell} {
    $inst setPlacementStatus PLACED
  }
}

check_placement -verbose
check_supplies $stage
check_constraints $stage
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
