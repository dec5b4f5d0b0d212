# The south row of line buffers moves four rows down into the south logic channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist" || [$inst getOrient] ne "R0"} continue
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y - 15120}]
  $inst setPlacementStatus FIRM
}
