# PORT DIODES
# The partition's abstract carries no antenna values, so the top's check cannot see the gates
# behind its inputs. Each input net gets an sg13g2_antennanp beside every cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [odb::dbInst_create $block $diode "port_diode_[$term getId]_$diodes"]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
  }
}
