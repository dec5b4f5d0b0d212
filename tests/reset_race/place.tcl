source $::env(TECH_DIR)/tech.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib_slow
read_verilog $out/reg_side_synth.v
link_design reg_side

# CLOCKS
# The bench's periods, with the two clocks asynchronous to each other
create_clock -name reg_clk -period $::env(REG_PERIOD) [get_ports reg_clk]
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
set_clock_groups -asynchronous -group reg_clk -group clk
set_input_transition 0.1 [all_inputs]
set_dont_use $dont_use

# FLOORPLAN AND PLACEMENT
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 10 -site $site
source $::env(TECH_DIR)/tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
global_placement -density 0.6
estimate_parasitics -placement
# Icarus annotates one interconnect of a port bit only, so every port gets a buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
detailed_placement

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set_dont_use [get_lib_cells sg13g2_buf_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.03
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The bench checks its annotation against these arrivals, and times its resets from the first.
set facts [open $out/facts.txt w]
foreach {name pin} {ack_clock u_csr_csr_ack_reg/CLK ack_q u_csr_csr_ack_reg/Q gate_clock u_cfg_cdc_u_transfer_gate_u_cell/GCLK
    gate_input u_cfg_cdc_u_transfer_gate_u_cell/CLK} {
  puts $facts "$name [format %.4f [get_property [get_pins $pin] arrival_max_rise]]"
}
close $facts

# NETLIST AND DELAYS
# The SDF carries a zero delay on every flop's RESET_B to Q arc, so the arcs are listed from the
# delay calculator and delays.py puts them in.
write_verilog $out/reg_side.v
write_sdf -include_typ -digits 4 $out/reg_side_sta.sdf
set arcs [open $out/reset_arcs.txt w]
foreach pin [get_pins */RESET_B] {
  set from [get_full_name $pin]
  set instance [get_full_name [get_cells -of_objects $pin]]
  with_output_to_variable report "report_dcalc -from $from -to $instance/Q -digits 4"
  if {![regexp {Delay = ([0-9.]+)} $report -> delay]} {
    puts "no delay for $from"
    exit 1
  }
  puts $arcs "$instance $delay"
}
close $arcs
