source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_1_global_place.odb
read_constraints
set slew_margin [repair_slew_limit]
set_dont_use $dont_use
estimate_parasitics -placement

# Cells that repair puts into the top's plain channels are fixed there before each legalization.
set channels [file exists $::env(FLOW_DIR)/$level/channels.tcl]
if {$channels} { source $::env(FLOW_DIR)/$level/channels.tcl }

# DESIGN RULES
if {![file exists $::env(FLOW_DIR)/$level/ports.tcl]} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
}
repair_design -slew_margin $slew_margin -cap_margin 20
if {$channels} { place_channel_cells }

# SETUP
# Legalize first so that repair sees real distances.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 30 -max_utilization $max_utilization
if {$channels} { place_channel_cells }
write_stage 3_2_repair
