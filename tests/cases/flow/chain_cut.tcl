set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set flop [$iterm getInst]
    break
  }
}
set next [[$flop findITerm Q] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    break
  }
}
