# ROOT GATE
# The tree builder moves a clock gate to the middle of its sinks. The root gate must stay at the
# clock pin, so it is fixed there and the tree starts from its output.
set block [ord::get_db_block]
set gate [$block findInst u_clock_gate/u_cell]
$gate setPlacementStatus FIRM

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds 8 sinks at most. Trunks
# get a buffer every 200 um, which a buf_16 drives with a slew under 0.1 ns.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -repair_clock_nets

# ROOT DRIVE
# The tree builder leaves the 1.1 mm run from the gate to the register tree's root and the macros'
# delay chain on the gate itself, a size-1 cell (1.0 ns of slew at the slow corner). A buf_16 beside
# the gate drives it, adding the same delay to both branches.
set gate_net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$gate_net getName] -buffer_name clkbuf_root \
  -location [list [expr {double($x) / $dbu - 10.0}] [expr {double($y) / $dbu}]]
