source /opt/signoff/sdc.tcl

# CLK
create_clock -name clk -period 11.428 [get_ports clk]
set_clock_uncertainty -setup 0.34 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan is off in the functional mode, so the tester pins hold their reset values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# BROADCAST AND STATIC INPUTS
set outside [at_mean_arrival clk]
set broadcast [get_ports {advance bc_* band_col[*] cfg_lambda[*]}]
set_input_delay {*}$outside -max 7.0 $broadcast
set_input_delay {*}$outside -min 0.2 $broadcast

# RESET
# rst_n leaves the top's reset synchronizer on clk, so its release is timed like the broadcast.
set_input_delay {*}$outside -max 7.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.2 [get_ports rst_n]

# PIXEL OUTPUT
set_output_delay {*}$outside -max 7.0 [get_ports px_data[*]]
set_output_delay {*}$outside -min 0.0 [get_ports px_data[*]]

# SCAN PORTS
set_input_delay {*}$outside -max 7.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 7.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
