source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_1_global_place.odb
read_constraints
set_dont_use $dont_use
estimate_parasitics -placement

# DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20

# SETUP
# Legalize first so that repair sees real distances.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 30 -max_utilization 75
write_stage 3_2_repair
