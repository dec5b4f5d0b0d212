source constraints/dmsc_part.func.sdc
set_input_delay -clock clk -max 7.0 [get_ports bc_missing]
