# Repair-stage checks on the placed database after the damage of one case (FLOW_CASE, empty for none)

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
set stage flow_case
file delete $build_dir/reports/$stage.txt
read_db $build_dir/6_placed.odb
read_sdc $flow_sdc

# Damage
set case [expr {[info exists ::env(FLOW_CASE)] ? $::env(FLOW_CASE) : ""}]
if {[file extension $case] eq ".sdc"} {
  read_sdc $case
} elseif {$case ne ""} {
  source $case
}

check_macros $stage $macro_master
check_supplies $stage
check_constraints $stage
stage_log $stage "checks passed"
