read_db $::env(DATABASE)
set block [ord::get_db_block]

# A net that shares its name with a port it does not reach would short the two in Verilog,
# so such nets are renamed in this session before the netlist is written.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [[$bterm getNet] getName] ne $name} {
    $net rename "${name}_core"
  }
}

# EDIT FOR A BAD INPUT
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

write_verilog $::env(NETLIST)
