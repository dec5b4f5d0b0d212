dmsc_top: route 6, output pins spread, clock gates at their trees' roots
==========================================================================

Route 6 ran the top from its floorplan with the flow of commits a358e82 to 03a3837, on the views
of the routed partition ``dmsc_part_route_6``, at 8 threads. Its route stage was then run again
with the flow of commit d586921. Every figure below is from the stage reports of this run unless
it names another.

Changes against route 5
-----------------------

- Output pins: the 260 ``m_axis_*`` pins are placed one by one, evenly over the band's east edge
  on Metal3 tracks (bits 0 to 127 in the north half, then the handshake, then bits 128 to 255).
  In route 5 the pin placer had put them all within 84 um, and that corner held nearly all of the
  router's markers.
- Global routing keeps a Metal3 reserve of 0.05 instead of 0.1. In a trial of the spread pins,
  0.1 left an overflow of 34 in the south logic channel and 0.05 none.
- Clock gates: each gate is moved to the centre of its sinks' box before the tree is built, where
  the tree builder puts its root buffer. In the trial, the gates sat up to 2 mm from their roots,
  and on global routes the gate of ``u_cfg_cdc/active_clk`` (``sg13g2_slgcp_1``) drove 0.18 pF
  into its root, 0.85 ns at the fast corner, so that its registers were clocked 1.7 ns after those
  of ``u_cfg_cdc/pending_clk``: 1.125 ns of hold on the scan path between them, and -0.84 ns over
  1,427 endpoints before repair. The stage's lines name each gate and how far it moved, from
  12 um (``u_csr/u_ctrl_gate``) to 2,087 um (``u_pipe_gate``, 1,442 sinks).
- Repair at global route keeps off the nets of the plain channels' buffers (299 nets, marked
  do-not-touch for the stage). In the trial, hold repair put the delay cell ``hold14881`` on the
  net from the port ``csr_wdata[15]`` to its channel buffer, halfway up the north channel at
  (2041.4, 2407.9) um, and stopped when its own legalization could not place it (DPL-0036).
- Antenna repair on routed wires: one round (commit dfae4b2), then none (commit d586921, below).

Clock tree and global route
---------------------------

.. code-block:: text

   partition branch: 3 buffers, pins at 1.526 ns, launch registers at 3.697 ns, insertion 2.202 ns, capture 3.728 ns
   stage 4_cts: level dmsc_top stage 4_cts setup_wns_ns 0.630 setup_tns_ns 0.000 hold_wns_ns -0.000 hold_tns_ns -0.000 cells 22632 cell_area_um2 537880.7
   stage 5_1_grt: level dmsc_top stage 5_1_grt setup_wns_ns 1.014 setup_tns_ns 0.000 hold_wns_ns -0.198 hold_tns_ns -0.830 cells 24042 cell_area_um2 557089.7 overflow 0 boundary_diodes 542
   stage 5_2_antenna: level dmsc_top stage 5_2_antenna setup_wns_ns 1.014 setup_tns_ns 0.000 hold_wns_ns -0.226 hold_tns_ns -1.321 cells 24199 cell_area_um2 557944.3 antenna_nets 0

Global routing had no overflow after 12 extra iterations, and its wire length was 4.17 m against
4.33 m in the trial with the same reserve and the gates where placement left them. Hold on global
routes before repair was -0.42 ns against -0.84 ns in the trial; hold repair found 711 endpoints
and left -0.198 ns on ``u_linebuf/guide_lanes[27]_reg/SCD``, for the ECO.

The project's clock report of the placed tree (``4_cts.clock.log``, estimated wires):

.. code-block:: text

   corner  clock      registers  on ports   mean ns  spread ns  worst off ns  port off ns  slew ps
   slow    clk             3802        90     3.876      0.831         0.442        0.283      690
   slow    reg_clk          673       355     2.444      0.317         0.165        0.152      247
   fast    clk             3802        90     1.882      0.434         0.225        0.225      663
   slow    u_part0/clk                       1.525        2.202      3.727
   fast    u_part0/clk                       0.793        1.028      1.821
   FAIL typ: clock slew 673 ps at u_cfg_cdc/_271_/CLK, over 150 ps
   FAIL typ: clock slew 233 ps at u_cfg_cdc/transfer[250]_reg/CLK, over 150 ps

The four partition clock pins arrive within 3 ps of each other, and the partitions capture 0.15 ns
before the mean of the top's ``clk`` registers at the slow corner (review finding R11). Every
register is within 0.5 ns of its clock's mean. Two clock pins fail the slew limit, as in route 5;
the ECO's clock slew step is meant for them.

Detailed route, first attempt (flow of commit 03a3837)
------------------------------------------------------

The router ran 35,906, 9,486, 8,650, 951, 487, 384, 292, 241, 228, 192, 147, 141 and 112 markers
over iterations 0 to 12, in 60 minutes, against 184 after iteration 12 in route 5. The 112 left
are Metal4 shorts (78 of them on Metal4, 51 with VSS and 22 with VDD) in one patch of
x 2219 to 2310 um, y 1085 to 1260 um, where the south logic channel meets the third south line
buffer, east of the spine; nothing is left at the east edge. The cause of that patch was not
found in this run.

The one antenna round then found 83 nets and inserted 326 diodes, and the legalization inside
``repair_antennas`` failed on four of them:

.. code-block:: text

   [INFO GRT-0015] Inserted 326 diodes.
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  ANTENNA_158
   [ERROR DPL-0036] Detailed placement failed.

The stage writes its database after antenna repair, so the routed database was lost. Where the
four diodes were put was not read. The top now repairs no antennas on routed wires (commit
d586921) and the route stage was run again.

The markers of the first attempt lie on the line buffer's own supply pins: the short at
x 2219.9 to 2220.1 um, y 1176.7 to 1190.4 um on Metal4 sits on the ``VDDARRAY!`` stripe at
x 139.14 to 141.95 um of the macro's own frame (``g_guide`` buffer at x 2080.24 um, y 1113.84 um),
one of the 2.81 um Metal4 supply stripes that cross the macro every 5.62 um. The nets with the
most markers are broadcast nets from the spine to both partition rows (``bc_row[4]``,
``bc_guide[4]``, ``bc_last_tile_row[5]``, ``bc_col[3]``, buffered), whose pins at x 2367 to
2414 um lie east of the spine, so that they cross the band over that buffer.

Trial: Metal4 blocked over the line buffers
-------------------------------------------

A copy of the flow added a Metal4 routing obstruction over each line buffer, all but a strip of
5 um along its pin edge (its signal pins are on Metal2 at that edge), and ran from the floorplan
at 6 threads. The power grid came out the same (the same count of Metal5, TopMetal1, TopMetal2
shapes and vias), and global routing reported the same resources and usage on every layer as
route 6, to the track. The obstruction did not change what the global router saw, so it cannot
be the fix; why the detailed router put wires on those stripes was not found. The trial was
stopped during repair at global routing.

Detailed route, second attempt (flow of commit d586921)
-------------------------------------------------------

The stages before detailed routing were not rerun: the change only sets ``antenna_rounds`` to 0,
which the route and ECO stages alone read, and the input stamps of the earlier stages were
written again by hand to say so. The router repeated the first attempt to the marker (112 after
iteration 12), and the stage wrote its database:

.. code-block:: text

   stage 5_3_route: level dmsc_top stage 5_3_route setup_wns_ns 0.288 setup_tns_ns 0.000 hold_wns_ns -0.266 hold_tns_ns -6.330 cells 24199 cell_area_um2 557944.3 router_markers 112 antenna_nets 83

Setup on extracted wires is +0.288 ns, against -3.748 ns in route 5. The worst path of route 5,
read now from its report, was a recovery path from ``u_core_reset/second_stage_reg`` through a
chain of ``buf_2`` repeaters with slews up to 1.46 ns; in route 6 the recovery paths meet with
3.3 ns to spare.

ECO
---

The ECO extracted the routed wires (setup +0.29 ns, hold -0.27 ns), added 90 ``buf_16`` on clock
nets with a sink over 150 ps at the slow corner, the worst 0.355 ns on ``net29``, and 102 delay
cells for hold, destroyed the wires of 21,941 nets and routed again in 49 minutes: 43,417,
13,115, 11,704, 2,352, 1,024, 710, 319, 276, 226, 171, 48, 28 and 20 markers over iterations 0 to
12. Of the 20 left, 18 lie in the same patch over the south line buffer.

.. code-block:: text

   eco: 192 cells added, 192 cells new or changed
   stage 5_4_eco: level dmsc_top stage 5_4_eco setup_wns_ns -0.575 setup_tns_ns -0.575 hold_wns_ns -0.224 hold_tns_ns -2.825 cells 24391 cell_area_um2 563692.3 router_markers 20 antenna_nets 92

Fill and GDS followed. The project's clock report of the final tree fails at the fast corner on
one port register, ``u_seq/fifo[1][3]_reg/CLK``, 0.501 ns from the ``clk`` mean, and on clock pin
slew; the partition clock pins arrive within 56 ps of each other at the slow corner (1.666 to
1.722 ns), and the partitions capture 3.868 to 3.924 ns after the edge against a ``clk`` register
mean of 4.232 ns.

The layout picture ``dmsc_top_route.png`` is drawn from the ECO's database.

GDS
---

The first sign-off run on a copy of the route stage's database (below) found the three mirrored
partitions off their places in the GDS. The GDS script had named the partition's LEF by a path
relative to the project's root, the DEF reader looked for it beside the DEF, did not find it
(``Macro not found in LEF file: dmsc_part - creating dummy macro``) and placed each mirrored
partition as a block of no size: ``u_part2`` (FS at the origin) came out below the die. The LEF
paths are now absolute, and every block instance must lie where the DEF puts it (commit 3a0b477).
The final GDS of this run was streamed again with that script, without rerunning any stage.
That guard was not seen to fail on a bad input.

Sign-off
--------

``signoff_top_6`` ran every check of ``signoff/dmsc_top.toml`` but DRC (``--only`` with the rest,
8 jobs, ``--record``), on the final database and the GDS streamed again, with the partition's run
``signoff_part_6f`` for the levels check, both modes and all three corners. Its verdict lines are
in ``signoff_dmsc_top.txt`` beside this file. What it found, beside the misses listed in
signoff/pending:

- Output ports: the channel buffer of each of 49 output ports (``csr_ack``, ``csr_rdata``) moved
  the port to a new net and left the port's name on the net inside. The written netlist then
  made that inside net the port and added ``assign csr_ack = csr_ack10929``: a loop through the
  channel buffer and the port buffer, and two drivers on the port. The structure check reads 49
  loops and 49 ports with two drivers, the gate simulation and the power bench do not build
  (``wire x=x``), and equivalence and the RTL check find outputs and registers that differ. The
  flow now renames the inside net and keeps the port's name on the port's net (commit 29097c7);
  a trial of that flow to placement has no net with a port's name but the port's own and no
  assign in its netlist, against 49 in route 6's placement. Route 6 itself was not rebuilt.
- Crossings: the top's settings listed no clock-domain crossing. They now list the handshake
  flags and status flags as synchronisers, the raw resets, and the applied register set and the
  clear mask as qualified data (commit 3a0b477); the check passes.
- ``csr_addr[1:0]``, which the interface notes ignore, are listed as unread inputs with that
  reason.
- Shorts from VSS to port pins on Metal2 at the die's north and south edges (``csr_wdata``,
  ``scan_in``), not seen by the router's own count; their cause was not read.
- The rows of placement, macros, grid, parasitics and corners in signoff/pending had no miss left
  and were removed, as the check asks.

Trial: sign-off of the route stage's database
---------------------------------------------

While the ECO ran, a copy of the work tree took the route stage's database through the fill
script and the GDS script unchanged, as if it were the ECO's, and ran the same checks as
``signoff_top_6`` (4 jobs), with DRC in a run of its own. This is not the flow's result. Its run
found the netlist and GDS faults above, and the slack check read setup -0.236 ns and hold
-0.196 ns at the fast corner before the ECO. Its lock check had nothing to compare in that copy.
Its DRC ran on the first GDS, with the partitions misplaced; it had finished the deck's well and front-end parts after an hour and was still running after two hours, when it was stopped with the session's runs. No DRC ran on the final GDS.

Not done
--------

- DRC of the final GDS, and the strict antenna deck on it.
- A top rebuilt with the output-port fix (commit 29097c7), which the equivalence, RTL, gate
  simulation, power and drop checks wait for.
- The cause of the shorts where broadcast nets cross the south line buffer's supply stripes, and
  of the VSS shorts at the port pins on the die's north and south edges.
- The setup path ``u_seq/in_frame_reg`` to ``u_seq/s_axis_tready_reg`` through the frame-size
  select of ``u_cfg_cdc`` (-1.160 ns at sign-off, -1.389 ns flat), the enable slew of the moved
  clock gates (5.065 ns at ``u_cfg_cdc/u_pending_gate``), and the hold misses at the fast corner.
- The input stamps of the top's stages were written again by hand before the second route stage;
  the later flow changes (commits 29097c7 and 3a0b477) change the inputs of every top stage, so
  the next build reruns the top from its floorplan.
