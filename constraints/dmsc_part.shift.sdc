source /opt/signoff/sdc.tcl

# CLK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.0 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN CHAINS
# The top carries scan_in and scan_out straight between its own ports and the partitions, so the
# partition takes a quarter of the 40 ns shift period on each side and leaves the rest to the top.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# They keep their functional budgets, which are tighter than shift needs.
set functional [get_ports {advance bc_* band_col[*] cfg_lambda[*] rst_n}]
set_input_delay {*}$outside -max 7.0 $functional
set_input_delay {*}$outside -min 0.2 $functional
set_output_delay {*}$outside -max 7.0 [get_ports px_data[*]]
set_output_delay {*}$outside -min 0.0 [get_ports px_data[*]]
