source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(DATABASE)
set free_test_pins 0
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_constraints

# PARASITICS
read_spef $::env(SPEF)
report_parasitic_annotation
puts "nets [llength [[ord::get_db_block] getNets]]"

# FLAT NAMES AS THE SAIF WRITES THEM
# The SAIF reader takes no "/" inside a name, so the activity files carry "$" in its place and
# the instances of this session are renamed to match. Constraints and parasitics are read before
# the rename.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0 && ![$inst rename [string map {/ $} $name]]} {
    error "instance $name cannot take the SAIF name [string map {/ $} $name]"
  }
}

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
