source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_2_repair.odb
read_constraints

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_place
