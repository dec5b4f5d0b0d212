source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(DATABASE)
set free_test_pins 0
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_constraints
estimate_parasitics -placement

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
