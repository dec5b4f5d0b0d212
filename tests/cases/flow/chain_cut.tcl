# The first flop of chain 0, through its port buffer, loses the link to its successor.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} { set buffer [$iterm getInst] }
  }
  if {$flop eq "" && $buffer ne ""} { set net [[$buffer findITerm X] getNet] }
}
if {$flop eq ""} { error "chain_cut: no scan flop found behind scan_in\[0\]" }
set next [[$flop findITerm Q] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    break
  }
}
