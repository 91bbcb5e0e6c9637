# Scan swap: each DFFHQN becomes the SDFH of its size, with SE on scan_en; SI is stitched after placement.
# Registers of other cells (the asynchronously cleared reset synchroniser stages) stay plain.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stage scan_swap
file delete $build_dir/reports/$stage.txt
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || [llength [$scan_enable getBTerms]] != 1} { stage_fail $stage "no scan_en port net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { stage_fail $stage "no scan twin for [$inst getName] ($name)" }

  # The scan flop has two pins more, so it takes the register's place under the same name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[pin_of $inst $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [pin_of $inst $pin] connect $net }
  }
  [pin_of $inst SE] connect $scan_enable
  incr swapped
}
stage_log $stage "scan flops: $swapped; registers left out: [llength $kept]"
foreach line $kept { stage_log $stage "  left out: $line" }
if {$swapped == 0} { stage_fail $stage "no register was swapped" }

write_db $build_dir/3_scan.odb
