dmsc_top: route 7, output ports fixed, pins off the straps
==========================================================

Route 7 ran the top from its floorplan with the flow of commits 29097c7 to 8b23012, at 8 threads,
on the views of the partition ``dmsc_part_route_6``. The machine had been replaced, so the
partition was first built again from its committed files at 8 threads. Its stages came out as in
route 6 to the figure (global route setup +0.291 ns, ECO setup +0.477 ns and hold +0.028 ns), and
its sign-off run on this machine, ``signoff_part_6n``, ended in SIGNOFF PASS with the figures of
``signoff_part_6f`` (setup +0.413 ns, hold +0.033 ns, 38.3 mW). Every figure below is from the
stage reports of route 7 unless it names another.

Changes against route 6
-----------------------

- Output ports of the plain channels keep their own names on their own nets (commit 29097c7), so
  the written netlist has no ``assign``: 0 in route 7's placed netlist, against 49 in route 6.
- Pins of the north and south channels keep 0.5 um clear of the core grid's TopMetal1 straps
  (commit 619455a). On the rebuilt floorplan 40 pin shapes of ``csr_*`` and ``scan_*`` lay on the
  VSS strap's via stacks at the die's edge rows before, and none after.
- A port buffer that only overlaps a plain channel is fixed into it (commit e3cc2e0). With the
  pins moved, the buffer of ``csr_ack`` had its centre exactly on the north channel's east edge
  and the repair stage stopped on it:

  .. code-block:: text

     [INFO DPL-0035]  output10880
     [ERROR DPL-0036] Detailed placement failed.

- Global routing: no critical nets first, no Metal3 reserve, and the cells mirrored again after
  the boundary diodes are legalized (commits ab626f4, e42cd51, d06a607; below).
- ECO: design rules repaired on the extracted wires, the plain channels' nets kept from repair,
  and Metal4 over the line buffers barred to the router (commits c81dad3, ab626f4 and 1678f7f).
- Sign-off reads the top's DRC with the kit's main rules only, as a release of its size does
  (commit 01c4276).

Global route
------------

The first three attempts at global routing overflowed after 50 extra iterations and stopped the
stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - wire (m)
     - TopMetal1 use
     - overflow
   * - 1
     - route 6's, with or without a Metal2 and Metal4 keep-out over the line buffers
     - 5.25
     - 2.6%
     - 4 (Metal5)
   * - 2
     - Metal3 reserve 0
     - 5.24
     - 2.5%
     - 2
   * - 3
     - and no critical nets first
     - 5.26
     - 2.1%
     - 1
   * - 4
     - and mirrored again after the diodes
     - 4.36
     - 23.7%
     - 0

Trials of global routing alone on the clock-tree database found the cause. Without timing loaded
it routed in 16 extra iterations at 4.37 m. With the constraints read and the default share of
critical nets it was still iterating after 33 when stopped; with none, 16 again. Adding the
boundary diodes without legalizing them changed nothing (17 iterations, 4.42 m), but the
legalization after them did: it moves no cell, yet it set 10,256 cells back to their rows'
orientation, undoing the clock tree stage's ``optimize_mirroring``, and every trial with it
overflowed. The keep-out of Metal2 and Metal4 over the line buffers, tried in the first attempt
against route 6's last markers, gave the same routes to the wire as none, and was taken out.

.. code-block:: text

   [INFO DPL-0020] Mirrored 10408 instances
   [INFO GRT-0018] Total wirelength: 4358361 um

Clock tree and global route figures
-----------------------------------

.. code-block:: text

   stage 4_cts: level dmsc_top stage 4_cts setup_wns_ns 1.123 setup_tns_ns 0.000 hold_wns_ns -0.045 hold_tns_ns -0.045 cells 22786 cell_area_um2 542460.2
   stage 5_1_grt: level dmsc_top stage 5_1_grt setup_wns_ns 0.420 setup_tns_ns 0.000 hold_wns_ns -0.293 hold_tns_ns -0.976 cells 24193 cell_area_um2 563543.6 overflow 0 boundary_diodes 539
   stage 5_2_antenna: level dmsc_top stage 5_2_antenna setup_wns_ns 1.009 setup_tns_ns 0.000 hold_wns_ns -0.294 hold_tns_ns -0.977 cells 24324 cell_area_um2 564256.6 antenna_nets 0

Hold on global routes was -1.44 ns before repair, against -0.42 ns in route 6. The clock tree
stage moved the clock gates to their sinks' centres as in route 6, up to 1,361 um
(``u_cfg_cdc/u_pending_gate``); their enable pins were then up to 3.59 ns over the slew limit of
2.51 ns, and repair at global route took them off the list. Its report still lists slew misses at
the line buffers' data and address pins, the worst 2.34 ns against 0.60 ns at
``u_linebuf/g_guide[4].u_sram/u_macro/A_DIN[31]``.

Detailed route
--------------

The router ran 39,558, 10,239, 9,440, 953, 591, 504, 385, 321, 276, 249, 143, 131 and 88
markers over iterations 0 to 12, in 28 minutes (60 in route 6). Of the 88, 48 are Metal4 shorts
and 27 Metal5 shorts, and 77 lie again in the patch of x 2200 to 2350 um, y 1100 to 1250 um over
the third south line buffer (``g_guide[1]``), the rest at its north twin's pin edge. The nets with
the most markers now name their cause: write data of the guide ring, which goes from the spine to
all six guide buffers in both rows. ``u_linebuf/net5309``, for example, is driven from the spine
at (2067.9, 1309.7) um and has loads at the north buffer's ``A_DIN[17]`` (2274.7, 1796.6) and at a
buffer in the south channel (2264.2, 1097.9). Its Metal4 wire runs inside the south buffer,
between the buffer's supply stripes, and shorts VDD at x 2209.3 um, y 1176.7 to 1180.3 um.

.. code-block:: text

   stage 5_3_route: level dmsc_top stage 5_3_route setup_wns_ns -0.662 setup_tns_ns -0.662 hold_wns_ns -0.483 hold_tns_ns -10.320 cells 24324 cell_area_um2 564256.6 router_markers 88 antenna_nets 91

ECO
---

The ECO extracted the routed wires, repaired design rules on them (109 slew, 66 capacitance and
2 fanout misses found, 96 buffers inserted in 164 nets, 6 cells resized), added 89 ``buf_16`` on
clock nets with a sink over 150 ps at the slow corner, the worst 0.609 ns on
``clknet_5_7_0_net42_regs``, and 65 delay cells for 77 hold endpoints. Repair kept off the 296
nets of the plain channels' buffers. It then destroyed the wires of 22,044 nets and routed again
with Metal4 barred over the eight line buffers: 46,541, 13,887, 12,840, 2,709, 1,828, 1,116, 830,
720, 537, 346, 208, 110 and 110 markers over iterations 0 to 12, in 63 minutes.

.. code-block:: text

   eco: 250 cells added, 256 cells new or changed
   eco: 8 macro obstructions
   stage 5_4_eco: level dmsc_top stage 5_4_eco setup_wns_ns -0.286 setup_tns_ns -0.286 hold_wns_ns -0.135 hold_tns_ns -3.082 cells 24574 cell_area_um2 570474.6 router_markers 110 antenna_nets 109

The obstruction moved the markers and did not remove them. Of the 110, 54 lie at the spine's
south end (x 2000 to 2100 um, y 1100 to 1200 um) and most of the rest at its north end, where the
nets that crossed the south buffer now squeeze through the spine, and 55 are Metal5 shorts. The
nets with the most markers belong to the wrapper of the north guide buffer ``g_guide[4]``, whose
data pins are driven from the south logic channel: ``A_DIN[11]`` at (2207.3, 1796.6) um, on the
buffer's north pin edge, has its driver at (2198.5, 1102.2) um, across the whole band. The cause
of route 6's and route 7's markers is therefore placement, which puts a north buffer's wrapper
logic in the south channel; a region that keeps each wrapper's cells in its own buffer's channel
is the fix to try next. The router's obstruction is left in the flow as this run used it.

Fill, GDS and clock report
--------------------------

The written netlist has no ``assign``. The project's clock report of the final tree fails on one
port register, ``u_core_reset/first_stage_reg``, 1.052 ns after the ``clk`` mean at the slow
corner (0.682 ns at the fast one), and on clock pin slew at typical (224 ps at
``u_gain/product_carry[22]_reg/CLK``). The partition clock pins arrive within 44 ps of each other
at the slow corner (1.577 to 1.621 ns) and the partitions capture 3.779 to 3.823 ns after the
edge, against a ``clk`` register mean of 4.198 ns.

.. code-block:: text

   corner  clock      registers  on ports   mean ns  spread ns  worst off ns  port off ns  slew ps
   slow    clk             3802        90     4.198      1.789         1.052        1.052      251
   slow    reg_clk          673       355     2.568      0.360         0.199        0.161      138
   fast    clk             3802        90     1.986      1.025         0.682        0.682      211
   slow    u_part0/clk                       1.579        2.202      3.781
   fast    u_part0/clk                       0.787        1.028      1.815

The layout picture ``dmsc_top_route.png`` is drawn from the ECO's database.

Sign-off
--------

The top's sign-off ran in three parts on this run, with the partition's run ``signoff_part_6n``
for the levels check. ``signoff_top_7r`` (4 jobs) ran the checks that read only the RTL and the
synthesized netlist while the back end was still running: lock, design, size, bench (14 of 14),
coverage and mutants pass, and its crossings check failed because the final database did not yet
exist. ``signoff_top_7`` (8 jobs, ``--record``) ran every other check but DRC on the final
database and GDS, in both modes and at all three corners, and the DRC ran on its own (4 jobs).
The verdict lines are in ``signoff_dmsc_top.txt`` beside this file.

The output-port fix cleared every check that the netlist fault had blocked: structure, equivalence
with the synthesized netlist, the RTL check, gate simulation, power (198.3 mW at typical on the
workload, 161.6 mW of it in the macros and partitions) and static drop (VSS 1.946% and VDD 0.171%
against 2%) pass, and each fails only on its pending row, which is now removed. Crossings, macros,
grid, placement, corners, parasitics, sdc, constrained, exceptions and levels pass. The goals
check found no bench figure in ``signoff_top_7``, since the bench ran in ``signoff_top_7r``
(1.0 pixel per clock, 90,752 clocks of overhead a frame, as before); a whole run has both.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top_6`` (route 6)
     - ``signoff_top_7`` (route 7)
   * - setup, slow corner
     - -1.160 ns, 2 endpoints
     - -0.839 ns, 1 endpoint (``u_seq/in_frame_reg`` to ``u_seq/s_axis_tready_reg``)
   * - hold, fast corner
     - -0.164 ns, 21 endpoints
     - -0.090 ns, 25 endpoints
   * - clock pins over 150 ps at typical
     - 3, worst 465.91 ps
     - 1, 219.34 ps
   * - port registers over 0.5 ns from the mean
     - 6 of 861
     - none
   * - slew misses, slow corner
     - 90, worst 5.065 ns at a clock gate's enable
     - 50, worst 1.812 ns at a line buffer's data pin
   * - capacitance misses, slow corner
     - 41, worst 992.2 fF
     - 27, worst 881.2 fF
   * - shorts (routing check)
     - 30
     - 66
   * - antenna nets
     - 92
     - 109
   * - LVS shorts
     - 1
     - 11
   * - structure, equivalence, RTL, gate simulation, power, drop
     - fail (netlist fault)
     - pass

The DRC ran the kit's main rules in 19 minutes, with the partitions (passed in their own run) and
the line buffers as black boxes, and found 10 markers in four spacing rules, all where the router
left its markers:

.. code-block:: text

   OPEN  drc          3 of 7 items passed, 1142 s
           fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2062.72, 1135.07) in dmsc_top, ...
           fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (2081.70, 1798.21) in dmsc_top, ...
           fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (2084.30, 1797.29) in dmsc_top, ...
           fail rule/V4.b: 1 of '5.20. V4.b : Min. Via4 space: 0.22 µm' at (2197.03, 1794.41) in dmsc_top

Flat timing across the hierarchy on this run and ``signoff_part_6n`` reads setup -1.074 ns at
the slow corner and hold -0.123 ns in both modes at both corners (-1.389 ns and -0.219 ns on
route 6). The scan shift check passes on route 7's placed netlist, 20 chains.

Not done
--------

- The placement fix for the band crossings: a region that keeps each line buffer's wrapper cells
  in its own buffer's channel. The ECO's Metal4 obstruction moved the markers into the spine and
  should be dropped with it.
- Antenna repair on routed wires (109 nets), hold at the fast corner, the setup path from
  ``u_seq/in_frame_reg`` through the frame-size select to ``s_axis_tready``, and the slew at the
  line buffers' data pins behind hold delay cells.
- The ratios behind the strict antenna deck's markers. The kit's antenna deck, with a driver that
  only a higher metal joins counted as no diode, ran on the final GDS in 17 minutes and found
  1,597 markers of rule Ant.b: 344 each on Metal5, TopMetal1 and TopMetal2, 301 on Metal4, 246 on
  Metal3 and 18 on Metal2. Which of them lie within a ratio of 220 was not read.
