source $::env(FLOW_DIR)/common/corners.tcl
open_stage $build/3_place.odb
read_constraints
set_dont_use $dont_use
estimate_parasitics -placement

# CLOCK TREE
source $::env(FLOW_DIR)/$level/clock.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement {*}$::legalize_arguments

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# SETUP
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization $backend_utilization

# HOLD
# Delay cells alone mend hold, so that no drive strength is spent where only delay is wanted.
set_dont_use [get_lib_cells sg13g2_buf_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.03 -max_utilization $backend_utilization
unset_dont_use [get_lib_cells sg13g2_buf_*]
set_dont_use $dont_use

detailed_placement {*}$::legalize_arguments
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
