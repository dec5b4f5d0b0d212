# One corner a session: with several loaded, the fast view gets the slow corner's delays and hides
# hold misses at the top.
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/common/corners.tcl
open_stage $build/6_final.odb
set ::clock_tree_built 1
set free_test_pins 0
read_constraints

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final_$::env(CORNER).spef
read_spef $build/6_final_$::env(CORNER).spef
report_stage 6_final_$::env(CORNER)

# VIEWS
# The constraints have no driving cell, so the model's arcs leave out the top's driver.
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
