dmsc_top_route_10: edge rail straps, antenna repair on routed wires, split clock nets
=====================================================================================

Route 10 is the top's back end on the 740-row floorplan of route 9 with three changes aimed at the
misses of ``signoff_top_9``. It is the top of the clean-checkout ``make signoff`` run at commit
5382f63 (8 threads, record ``release_1_0.rst``). Three trial runs at 7 threads in a folder of their
own came first; the first two stopped on placement's check of blocked layers, and the third was
stopped in the route stage to give its cores to the clean-checkout run, which builds the same
commit.

Changes
-------

- Edge rails. The Metal1 rails 1.94 um from the partitions (VSS at y 1013.04 and 1784.16 um) had
  one via stack each to the TopMetal1 straps, because a stack there would bring the strap's end
  within TopMetal1 spacing of the partitions. ``flow/dmsc_top/pdn.tcl`` now joins each edge rail to
  the next rail of its net (y 1020.60 and 1776.60 um) by 81 short Metal4 straps, one midway between
  each pair of TopMetal1 straps, each with a Via1, Via2 and Via3 stack at both rails. The placed
  database of route 10 has 81 such stacks on each edge rail and the 81 and 82 TopMetal1 stacks on
  the rails next to them, as before.
- Antennas. ``antenna_rounds 1``: one round of diodes on routed wires after detailed routing and
  one in the ECO (route 9 had none, and 52 nets at sign-off).
- Clock nets. After the tree, ``flow/dmsc_top/clock.tcl`` splits every leaf whose registers lie in
  groups more than 200 um apart, and every clock net of more than 8 loads, and gives each far group
  a ``sg13g2_buf_16`` at its centre. On route 10 it split 10 nets, among them the leaf of
  ``u_linebuf/odd_word[64]_reg`` (165 ps of slew at typical in route 9) and the 16-load root of
  the ``g_guide_write[3].word_clk`` tree (fanout 16 in route 9).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - where it stopped
     - cause
   * - 1
     - b96e499 (Metal2 straps)
     - detailed placement, ``[WARNING DPL-0010] Blocked layers check failed (2). u_part2 u_part3``
     - placement counts the whole row that a partition overlaps as the partition's, and the south
       straps and their vias, centred on the edge rail, reached 0.15 um into that row
   * - 2
     - c8d61ec (edge vias 0.11 um inside the band)
     - ECO legalization, ``Blocked layers check failed (1). ANTENNA_55``
     - placement keeps cells from under upright Metal2 and Metal3 supply wires, but the route
       stage's antenna repair placed a diode at (735.84, 1780.38) um under a Metal2 strap; the
       route stage itself had ended with 0 markers, 6 antenna nets, setup +1.753 ns, hold +0.003 ns
   * - 3
     - 5382f63 (Metal4 straps)
     - stopped in the route stage's antenna round
     - its cores went to the clean-checkout run of the same commit

Metal4 and vias are outside placement's check, so the straps of commit 5382f63 leave every site
usable.

Stages
------

Route 10 as built by the clean-checkout run (``make signoff``, 8 threads, commit 5382f63); the
partition is ``dmsc_part_route_7`` rebuilt to the same database (checksum of ``6_final.odb``
a7f4cde008a0).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or markers
     - cells
   * - clock tree, estimated (10 nets split)
     - +1.691
     - +0.032
     - not run
     - 20,302
   * - global route and repair
     - +1.482
     - +0.036
     - 0 overflow
     - 21,363
   * - antenna diodes on global routes
     - +1.482
     - +0.004
     - not run, 0 antenna nets
     - 21,386
   * - detailed route and one antenna round (39 nets, 66 diodes), extracted
     - +1.582
     - +0.011
     - 3 markers, 5 antenna nets
     - 21,452
   * - ECO, extracted, capacitance x1.12 slow and x0.88 fast, one antenna round (14 nets, 26 diodes)
     - +1.556
     - +0.020
     - 1 marker, 1 antenna net
     - 21,617

The ECO gave 30 clock nets a ``sg13g2_buf_16`` (34 in route 9), routed 221 nets around its clock
and design-rule buffers with 0 markers, and then 53 nets after setup and hold repair. Its antenna
round ended at iteration 20 with one marker, a short on Metal2 between VSS and
``u_linebuf/_0319_`` at (1227.12, 1028.16) um, where a signal wire runs over the edge of the
Metal2 pad of a supply via stack in the south logic channel. The clock report of the final tree
passes: the worst clock pin slew at typical is 110 ps, and every port register is within 0.164 ns
of its clock's mean at the slow corner.

Sign-off
--------

``signoff_top_10`` (``signoff run signoff/dmsc_top.toml -j 8`` in the clean-checkout run) ends in
SIGNOFF FAIL with 23 checks passed. Clocks, electrical and static drop fail only on their stale
pending rows, which are removed.

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1093 s
           fail shorts: 1 shorts: VSS to u_linebuf/_0319_ on Metal2 at 1227.120 1028.160 um
   FAIL  ir           2 of 3 items passed, 1095 s
           fail pending/*: nothing fails under the pending row dmsc_top:ir: remove the row
   FAIL  lvs          10 of 11 items passed, 1339 s
           fail shorts: 1 shorts: VSS [_04_/VSS (2006.88, 1392.93)] with u_linebuf/_0319_ [u_linebuf/_1408_/Y (1224.24, 1026.27)]
   OPEN  antenna      0 of 1 items passed, 165 s
           fail nets: 1 nets break an antenna rule: net10283 on Metal2 at fanout10235/A (ratio 355.61, at most 200.00)
   SIGNOFF FAIL dmsc_top (not signed off): 23 passed; failed: routing, ir, lvs, clocks, electrical; open: antenna, goals

.. list-table::
   :header-rows: 1

   * - item
     - route 9 (``signoff_top_9``)
     - route 10 (``signoff_top_10``)
   * - setup, slow corner
     - +1.723 ns
     - +1.652 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.051 ns
   * - static drop, VSS and VDD
     - 3.636% (fails), passes
     - 1.227% (14.7 mV at ``u_linebuf/g_guide[5].u_sram/hold11386``), 0.139%
   * - antenna nets
     - 52
     - 1
   * - clock pin slew at typical
     - 164.56 ps on one pin
     - 109.68 ps worst, none over
   * - capacitance, worst pin
     - 608.4 fF (over 600)
     - 596.2 fF at ``u_bcast/bc_last_tile_col[2]_reg/Q``
   * - clock fanout
     - 16 on an ECO clock buffer
     - 8 at most
   * - routing and LVS
     - clean
     - one short (above)
   * - DRC
     - clean
     - clean
   * - power on the workload, typical
     - 190.4 mW
     - 190.5 mW
   * - die area
     - 11,413,919 um2
     - 11,413,919 um2

What is left
------------

- The short. The router's last marker after the ECO's antenna round stays in the database, and
  the flow has no scripted stage that repairs a last marker on the routed database. That stage
  (reroute of the marked nets alone, then the fill, GDS and views again) is the next change.
- One antenna net (ratio 355.61 on Metal2) after two rounds of diodes.
- The capacitance on ``u_bcast/bc_last_tile_col[2]_reg/Q`` passes by 3.8 fF; its net reaches all
  four partitions from the centre, and the placement and ECO repair did not split it.
- The die area goal, as in route 9.
- The layout picture's facts script legalizes the database before it reads it, and that
  legalization cannot place four of the ECO's diodes (DPL-0036), although the fill stage's
  placement check passes; ``runs/dmsc_top_route.png`` was drawn from a copy of the script with the
  legalization's failure ignored, and ``make images`` fails on route 10.
