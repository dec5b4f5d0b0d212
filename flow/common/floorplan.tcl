source $::env(FLOW_DIR)/common/open.tcl
open_stage none
read_verilog $build/1_synth.v
link_design $level
read_constraints
set_dont_use $dont_use

# OUTLINE, MACROS AND PINS
source $::env(FLOW_DIR)/$level/floorplan.tcl

# ABC BUFFERS
# Synthesis buffers are sized on no wire. Remove them before placement; repair buffers the placed nets.
remove_buffers

report_design_area
write_stage 2_1_floorplan
