source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_place.odb
set free_test_pins 0
read_constraints
estimate_parasitics -placement

# The top reads the placed partition through these views until the partition is routed.
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_slow $build/$level.lib
