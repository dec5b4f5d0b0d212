# PARTITION BOUNDARY DIODES
# The partition's abstract carries no antenna values, so the top's check cannot see the gates on
# either side of its edge. Each top gate that a partition output drives, and each driver of a
# partition input, gets an sg13g2_antennanp beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set protected {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "dmsc_part"} continue
  foreach pin [$part getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$pin isOutputSignal] && ![$iterm isInputSignal]} continue
      if {[$pin isInputSignal] && ![$iterm isOutputSignal]} continue
      set key "[$net getName] [$inst getName]"
      if {[dict exists $protected $key]} continue
      dict set protected $key 1
      set cell [odb::dbInst_create $block $diode "boundary_diode_$diodes"]
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
}

# PIXEL INPUTS
# Each pixel input reaches its buffer at the centre's edge over 1.6 mm of Metal5, so the buffer's
# input gets a diode beside it too.
foreach term [$block getBTerms] {
  if {![string match s_axis_* [$term getName]] || [$term getIoType] ne "INPUT"} continue
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [odb::dbInst_create $block $diode "boundary_diode_$diodes"]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
  }
}
