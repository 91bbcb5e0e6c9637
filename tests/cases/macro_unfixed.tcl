# One register-file macro is left movable
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} break
}
$inst setPlacementStatus PLACED
puts "damaged: [$inst getName] set to PLACED"
