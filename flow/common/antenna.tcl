source $::env(FLOW_DIR)/common/corners.tcl
open_stage $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# ANTENNAS ON GLOBAL ROUTES
# The margin leaves room for the detours that detailed routing adds to the global routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/5_2_antenna.rpt]

estimate_parasitics -global_routing
report_stage 5_2_antenna [list antenna_nets $antenna_nets]
write_stage 5_2_antenna
