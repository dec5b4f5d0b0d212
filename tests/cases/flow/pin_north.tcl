set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {px_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 2000}] [expr {[$die yMax] - 720}] [expr {[$die xMax] - 1800}] [$die yMax]
