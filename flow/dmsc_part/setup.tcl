set sdc $::env(SDC)
set extra_libs {}
set extra_lefs {}
set scan_chains 4
set scan_domains {clk 4}

# Each px_data register also drives its next flop's scan input. In a column the chain steps across
# about a third of its width, so narrow columns keep that wire short.
set scan_column_width 25.0
set place_density 0.60

# A weak cell on a long wire makes a slow slew, and then a small difference between the estimated and
# the routed wire becomes a large delay error: the reset to the slot gates ran 850 um from an
# sg13g2_o21ai_1 at 1.2 to 1.5 ns of slew and was estimated 0.32 ns off. At the slow corner the kit's
# o21ai_1 drives about 10.6 kohm and buf_4 about 1.1 kohm, and a signal wire is about 0.17 fF/um. A
# stage's delay moves with its wire's capacitance by about 0.69 R dC, that is 0.31 times its slew for
# each unit of relative error, and the next stage's delay moves with that slew by about as much again.
# Wires at the pin edge extract at 0.67 to 1.53 times the estimate, so a 0.6 ns slew keeps one stage's
# error near 0.1 ns, against 0.3 ns at 1.5 ns. Repair holds every data net to 0.6 ns at the slow
# corner, which buffers any weak driver beyond about 150 um of wire (0.6 ns over 2.2 x 10.6 kohm x
# 0.17 fF/um). On release 1.1's final placement 1,848 pins were slower than that, of 405 over 1.0 ns.
# Sign-off's own limit stays the kit's.
set repair_max_transition 0.6

# Port cells still movable before antenna repair, such as the clock gate and its diode, are fixed there (antenna.tcl).
set fix_port_cells 1

# With the port cells at the pins, the reset's path from rst_n through its fanout tree to the root
# clock gate's enable read +0.096 ns at global route and +0.055 ns in the ECO's timing, which scales
# the extracted capacitance as sign-off does (trial dmsc_part_route_10). The ECO mends setup to a
# margin of 0.1 ns.
set eco_repair_setup 0.1

# Repair counts the banks in, 49% of the core. 76% stops it at about 56% of the free area.
set max_utilization 76

# The back end's repairs may fill the free area to about 60%.
set backend_utilization 80
