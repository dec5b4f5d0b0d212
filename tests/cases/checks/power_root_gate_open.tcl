# The root clock gate of the partition takes its enable from a tie-high cell, so the partition's
# registers are clocked on every cycle whether pixels arrive or not. The power sessions read the
# routed database as it stands and take the gate's open enable from the simulated activity.
set high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    set high [[$inst findITerm L_HI] getNet]
    break
  }
}
set enable [[$block findInst u_clock_gate/u_cell] findITerm GATE]
$enable disconnect
$enable connect $high
