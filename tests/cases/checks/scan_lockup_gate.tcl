# The top's first lockup latch takes its gate from the clock branch of the flop it feeds instead
# of the one that feeds it, so shift hold across the branches depends on their skew again.
set latch [$block findInst scan_lockup_0_0]
set capture ""
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { set capture [$iterm getInst] }
}
set gate [$latch findITerm GATE_N]
$gate disconnect
$gate connect [[$capture findITerm CLK] getNet]
