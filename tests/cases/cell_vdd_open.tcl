# The VDD pin of the first standard cell is taken off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} break
}
[$inst findITerm VDD] disconnect
puts "damaged: [$inst getName]/VDD disconnected"
