source $::env(FLOW_DIR)/common/corners.tcl
open_stage $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# PORT CELLS
# The legalization inside antenna repair moved port diodes and input buffers of the partition up to
# 36 um from each other, which gave their nets a long extra branch. A level that sets fix_port_cells
# fixes every cell on a port's net where it stands before the repair, so that the repair's own
# diodes go elsewhere; they stay fixed in the later stages.
if {[info exists fix_port_cells] && $fix_port_cells} {
  set fixed 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
    }
  }
  puts "port cells fixed in place: $fixed"
}

# ANTENNAS ON GLOBAL ROUTES
# The margin leaves room for the detours that detailed routing adds to the global routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/5_2_antenna.rpt]

estimate_parasitics -global_routing
report_stage 5_2_antenna [list antenna_nets $antenna_nets]
write_stage 5_2_antenna
