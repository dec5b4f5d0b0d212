set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$bank xMax] + 2000}] [expr {[$bank yMin] + 100000}]
    break
  }
}
