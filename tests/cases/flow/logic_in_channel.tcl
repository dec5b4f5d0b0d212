set block [ord::get_db_block]
set west [[$block findInst u_part2] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$west xMax] + 14400}] 500000
    break
  }
}
