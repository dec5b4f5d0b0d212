# The first stage of the core reset synchronizer leaves its place in its chain and becomes the last
# flop of the chain that leaves on scan_out[16].
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[16]}] getNet]
set toward ""
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
  set toward $driver
  set net [[$driver findITerm A] getNet]
}
if {$toward eq ""} { error "no buffer between the chain and scan_out\[16\]" }

set first [$block findInst u_core_reset/first_stage_reg]
set before [[$first findITerm SCD] getNet]
set after [[$first findITerm Q] getNet]
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $before
  }
}
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $net
[$toward findITerm A] disconnect
[$toward findITerm A] connect $after
