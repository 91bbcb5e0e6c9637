# The first scan flop is cut from its clock, which leaves its data and scan pins unconstrained
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm CLK] disconnect
puts "damaged: [$inst getName]/CLK cut from its clock"
