set inst [[ord::get_db_block] findInst u_part1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 240}] $y
$inst setPlacementStatus FIRM
