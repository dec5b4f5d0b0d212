# One corner a session, as for the flow's views.
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/common/corners.tcl
open_stage $::env(DATABASE)
set ::clock_tree_built 1
set free_test_pins 0
read_constraints

# The sign-off run's parasitics of this corner, whose C_UNIT carries sign-off's scaling of the
# extracted capacitance, time the hand-off's model.
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$::env(CORNER) $::env(OUT)
