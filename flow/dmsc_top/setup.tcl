set sdc $::env(SDC)
set views $::env(BUILD_DIR)/../dmsc_part
set extra_libs [list $views/dmsc_part_$corner.lib]
set extra_lefs [list $views/dmsc_part.lef]
set scan_chains 4
set scan_domains {clk 3 reg_clk 1}

# Sign-off of route 8b missed hold at the fast corner on 50 endpoints, mostly shift paths between
# flops of the gated and ungated clock trees. Each chain runs branch by branch, with a lockup latch
# at every change of branch.
set scan_branches 1
set place_density 0.65

# TopMetal1 straps of the core grid, a VDD and a VSS strap every pitch.
# Their via stacks reach the rails of the die's edge rows, so the floorplan keeps the pins of the
# north and south channels clear of them.
set core_straps {width 5.0 pitch 50.0 offset 25.0 spacing 20.0}

# Repair counts the partitions and line buffers in, 94% of the core at the 740-row outline, so
# the placed cells alone take it to 98%. Repair is not capped by utilization here; the floorplan
# check and the die area goal hold the outline.
set max_utilization 100
set backend_utilization 100

# A few branch points of the clock trees and some hold buffers fall over partitions, up to a
# partition's height from the nearest row, so the back end's legalization may move cells that far.
set legalize_arguments {-max_displacement {4100 1100}}

# The band's channels carry every long wire of the top, and only Metal3 and Metal5 run along them,
# so global routing keeps far less in reserve than in a partition. With the output pins spread over
# the band's east edge, a reserve of 0.1 on Metal3 left an overflow of 34 in the south logic
# channel along the south partitions' pin edges, one track over in each gcell; 0.05 left none.
# Since route 7, Metal3 keeps no reserve, as in the trial of the critical nets below.
set route_adjustments {Metal2 0.4 Metal3 0.0 Metal4 0.05 Metal5 0.0}

# With timing loaded, global routing routes a share of the most critical nets first, by default.
# In trials on route 7's clock-tree database, without the legalization below, the default was still
# iterating after 33 extra iterations when it was stopped, and no critical nets routed in 16
# without overflow (4.35 m of wire, TopMetal1 at 23% use).
set route_critical_nets 0

# Legalization after the boundary diodes set 10,256 cells back to their rows' orientation, undoing
# the mirroring of the clock tree stage. Global routing then overflowed after 50 extra iterations in
# three attempts (5.24 to 5.26 m of wire, TopMetal1 at 2% use). Mirrored again, the same database
# routed in 15 without overflow, at 4.36 m.
set mirror_after_legalize 1

# Hold repair on global routes legalized delay cells into the spine, and the incremental route
# then took some of their nets round a band end, so setup is repaired again after it.
set setup_after_hold 1

# The router's last iterations at the top take a quarter of an hour each on a few hundred markers,
# mostly on one thread. It stops after iteration 12 and writes its markers at every iteration, so
# that where they lie can be read; the markers left count against the stage.
set route_end_iteration 12
set route_report_step 1

# Sign-off of route 6 read 90 pins over their slew limit and 41 over capacitance on the extracted
# wires, so the ECO repairs design rules on them too.
set eco_repair_design 1

# In route 7 the ECO's new nets had no wires (EST-0027): hold repair passed endpoints behind the
# new clock buffers that missed hold by 0.09 ns at sign-off, and delay cells were left driving the
# line buffers' data pins at up to 1.8 ns of slew. The ECO estimates them from placement.
set eco_estimate_changed_nets 1

# Sign-off's extraction read route 7's worst path, u_seq/in_frame_reg to s_axis_tready_reg,
# 0.55 ns slower than the ECO's own (-0.839 against -0.286 ns, about 11% more load on its long
# nets), and the ECO mended no setup. That difference was sign-off's 1.12 on capacitance at the
# slow corner, which the ECO's own timing now applies, so it mends setup with a margin of 0.1 ns.
set eco_repair_setup 0.1

# The ECO's router is barred from Metal4 over the line buffers, all but a strip along their pin
# edges, since route 6 and route 7 left shorts there with the buffers' supply stripes. Without it,
# route 8's ECO left 183 markers at iteration 12, against 166 with it in route 8b.
set eco_macro_obstructions {RM_IHPSG13_1P_1024x64_c2_bm_bist {Metal4}}

# When the ECO rerouted the whole top, its markers were still falling at iteration 12 (198 to 166
# in route 8b), and iteration 20 left 43. Its routes of the changed nets stop there too.
set eco_end_iteration 20

# Each round of antenna repair at the top put its diodes into crowded spots, and the router's
# markers grew from 184 to 356, 527 and 663 over the three rounds of route 5, for 66, 11 and 2 nets.
# In route 6 the one round left stopped the stage: the legalization inside repair_antennas could
# not place 4 of its 326 diodes (DPL-0036), and the routed database was lost. Route 9, on the
# 740-row band, repaired none and left 52 nets at sign-off; a trial of one round in its ECO placed
# 115 diodes without a legalization failure, the router ended clean, and 7 nets were left. One
# round runs after detailed routing and one in the ECO.
set antenna_rounds 1
