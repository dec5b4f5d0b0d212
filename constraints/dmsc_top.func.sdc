source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 11.428 [get_ports clk]
set_clock_uncertainty -setup 0.34 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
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

# CLK: PIXEL INPUT
set outside [at_mean_arrival clk]
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 4.6 $pixel_in
set_input_delay {*}$outside -min 0.0 $pixel_in
set_output_delay {*}$outside -max 4.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# CLK: PIXEL OUTPUT
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$outside -max 5.7 $pixel_out
set_output_delay {*}$outside -min 0.0 $pixel_out
set_input_delay {*}$outside -max 5.7 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# CLK: SCAN PORTS
# The tester is detached in this mode, so the scan ports only need a budget that the chains' end
# flops meet. Chains 0 to 18 run on clk.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_in [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4.0 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 4.0 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# REG_CLK: REGISTER PORT
set register_side [at_mean_arrival reg_clk]
set csr_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_side -max 18.0 $csr_in
set_input_delay {*}$register_side -min 0.0 $csr_in
set_output_delay {*}$register_side -max 18.0 $csr_out
set_output_delay {*}$register_side -min 0.0 $csr_out

# REG_CLK: SCAN CHAIN
# Chain 19 holds the register domain's flops, so its ports count from reg_clk. Against clk they
# would fall under the crossing bound, with no hold check at the chain's head and tail.
set_input_delay {*}$register_side -max 4.0 [get_ports scan_in[19]]
set_input_delay {*}$register_side -min 0.0 [get_ports scan_in[19]]
set_output_delay {*}$register_side -max 4.0 [get_ports scan_out[19]]
set_output_delay {*}$register_side -min 0.0 [get_ports scan_out[19]]

# RESETS
# Both resets assert asynchronously and reach only their reset synchronizers, so they get a bound
# of one core period in place of a setup check, and no hold check.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLK AND REG_CLK CROSSINGS
# The configuration transfer crosses through synchronizers with a four-phase handshake. The bound
# of one core period keeps its data settled before the handshake that it travels with is seen.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
