source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/2_3_pdn.odb
read_constraints
set_dont_use $dont_use

source $::env(FLOW_DIR)/common/stitch.tcl

# PLAIN CHANNELS
set channels [file exists $::env(FLOW_DIR)/$level/channels.tcl]
if {$channels} {
  source $::env(FLOW_DIR)/$level/channels.tcl
  buffer_channel_ports
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# TIE CELLS
# Placed after global placement, next to their loads; repair legalizes them.
# Flops without a reset and the macros' unused BIST inputs hang on one tie cell each way; give
# every load its own tie cell so that no constant net breaks the slew and fanout limits.
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# SCAN CHAINS
# The chains run up and down columns 200 um wide, or as wide as the level's scan_column_width.
set column_width [expr {[info exists scan_column_width] ? $scan_column_width : 200.0}]
stitch_chains $scan_domains $column_width
if {$channels} {
  buffer_channel_ports
  fence_channels
}

# PORT CELLS
# A level with ports.tcl fixes its port buffers next to their pins once the chains have their ports;
# repair's legalization then moves the logic out of their way.
if {[file exists $::env(FLOW_DIR)/$level/ports.tcl]} {
  source $::env(FLOW_DIR)/$level/ports.tcl
  place_port_cells
}

estimate_parasitics -placement
report_worst_slack -max
write_stage 3_1_global_place
