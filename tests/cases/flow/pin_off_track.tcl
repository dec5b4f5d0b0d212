set pin [lindex [[[ord::get_db_block] findBTerm {bc_raw[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[lindex $shape 0] + 240}] [lindex $shape 1] [expr {[lindex $shape 2] + 240}] [lindex $shape 3]
