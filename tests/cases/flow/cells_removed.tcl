# Every second logic gate goes, which leaves the scan chains whole.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|mux|inv)} [[$inst getMaster] getName]]} continue
  if {[incr count] % 2} { odb::dbInst_destroy $inst }
}
