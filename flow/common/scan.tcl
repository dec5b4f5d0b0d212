source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/2_1_floorplan.odb
read_constraints
set_dont_use $dont_use

# SCAN FLOPS
# Replace before the power grid: scan_replace crashes on this kit once the grid is built.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr plain }
  if {[string match sg13g2_sdf* $master]} { incr scan }
}
puts "scan flops $scan plain flops $plain"
write_stage 2_2_scan
