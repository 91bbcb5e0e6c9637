# One register-file macro is moved east until it overhangs the die by one macro grid step
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} break
}
set step [expr {round($macro_grid * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
set x [expr {$x + [[$block getDieArea] xMax] - [[$inst getBBox] xMax] + $step}]

# The database refuses to move a FIRM instance, so the macro is released for the move and fixed again.
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "damaged: [$inst getName] moved to x [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
