Release 1.2: whole-row outlines, clean-checkout sign-off run
============================================================

Release 1.2 is the design and flow of commit 134a8ee with the records that its run asked for
(release commit e49c9c2). It differs from release 1.1 by the whole-row outlines (partition 264
rows, top 735 rows with an empty halo row on each side of the band), the partition's port cells at
their pins, a 0.6 ns repair slew in the partition, the ECO's setup repair in the partition, the
ECO's clock buffers on both sides of far-apart loads, the supply sources written from the top's
database, and the own floorplan check on the final placement (records ``dmsc_part_route_9.rst``,
``dmsc_part_route_10.rst`` and ``dmsc_top_route_12.rst``).

A fresh clone of 134a8ee in an empty folder beside the locked limits, so that the lock check
compares, ran ``make signoff THREADS=8`` from an empty build folder: both levels from the RTL to
GDS, ``signoff run`` on each (the partition's at 4 threads beside the top's back end), the own
checks and the stage checksums, in 2 h 2 min (7,328 s).

First attempt
-------------

The same kind of run of commit f37d20c, an hour earlier, built the partition and stopped after the
top's back end, because the flow's own clock report failed:

.. code-block:: text

   typ     clk             4527        90     2.408      0.400         0.264        0.111      218
   FAIL typ: clock slew 218 ps at u_linebuf/g_raw[1].u_sram/u_macro/A_CLK, over 150 ps

One ``sg13g2_buf_16`` in the band's centre drove the clock pins of both raw line buffers, 1,700 um
apart on either side of it. The ECO's clock pin slew repair saw 0.317 ns at the slow corner and
put a new buf_16 at the centre of the driver and its far loads, which is the driver's own place, so
nothing changed. Commit 134a8ee gives far loads more than 1,000 um apart a buffer on each side of
the driver. In this run that split three of the top's 23 nets that the ECO buffered (the raw line
buffers' clock, ``clknet_leaf_3_pipe_clk`` and ``clknet_5_5__leaf_u_linebuf/odd_clk``); the
partition has no such net, and its databases are the same by checksum as those of the first
attempt, whose sign-off ``signoff_part_13`` failed only its record (setup +0.221 ns, hold
+0.047 ns, 39.08 mW).

Run
---

The run started at 13:35 and the sign-off of both levels ended at 15:05: the partition's back end
took 24 minutes, its sign-off ran at 4 threads beside the top's synthesis and back end (44
minutes, the ECO 20 and the mend stage 4 of them), and the top's sign-off took 22 minutes. The own
checks followed and took 32 minutes. A sign-off run of each level with ``--record`` (at 3 and 4 threads,
beside the run) and the strict antenna deck shared the machine for part of that time.

.. list-table::
   :header-rows: 1

   * - stage
     - partition route 11
     - top route 13
   * - placement, utilization on the final placement
     - 54.00% (528,243 um2 of cells)
     - 50.42% (460,876 um2)
   * - global route, setup WNS
     - +0.096 ns, no overflow
     - +1.179 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna nets
     - 0 markers, 9 antenna nets
   * - ECO, scaled capacitance
     - +0.040 ns, hold +0.020 ns, 0 markers
     - +1.293 ns, hold +0.031 ns, 0 markers, 1 antenna net
   * - mend, nominal extraction
     - passed through (no marker)
     - one round, 16 diodes, 0 markers, 0 antenna nets
   * - own clock report, typical
     - 105 ps worst slew
     - 86 ps worst slew

The ECO's setup repair on the partition (margin 0.1 ns) left +0.040 ns in its own scaled timing;
its worst path is still ``rst_n`` through the reset fanout tree to the root clock gate's enable,
with no cell on it that repair can move nearer.

Verdicts
--------

``make signoff`` reads the figures recorded for release 1.1, and both levels' main figures moved
with the new outlines, so its own runs failed on the record alone, and the top's on the partition
run's verdict with it:

.. code-block:: text

   SIGNOFF FAIL dmsc_part (not signed off): 29 passed; failed: record
           fail cell_area_um2: 5.823e+05, recorded as 5.6364e+05 (within 1.13e+04)
           fail power_mw: 39.08, recorded as 38.307 (within 0.766)
           fail wire_length_um: 1.4504e+06, recorded as 1.5849e+06 (within 3.17e+04)
   SIGNOFF FAIL dmsc_top (not signed off): 29 passed; failed: levels, record
           fail dmsc_part: build/signoff/dmsc_part/report.json says FAIL
           fail wire_length_um: 2.8222e+06, recorded as 2.9257e+06 (within 5.85e+04)

The lock check compared the clone's limits with the locked ones and passed (2 of 2 items). A sign-off
run of each level with ``--record`` on the same databases, in a second clone of 134a8ee whose
build folder is this run's, wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dmsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dmsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Commit e49c9c2 adds that file and the pending list, which no stage reads, and the clone was brought
to it. The release runs then ran on the same databases:

.. code-block:: text

   signoff run signoff/dmsc_part.toml --release -j 3 --out build/signoff_release/dmsc_part
   SIGNOFF PASS dmsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/dmsc_top.toml --release -j 4 --out build/signoff_release/dmsc_top -D part_run=build/signoff_rec/dmsc_part
   SIGNOFF PASS dmsc_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run read the partition's ``--record`` run (SIGNOFF PASS on the same database) for
its levels and decks checks, so that the two release runs could run side by side. Both levels are
signed off. The runs of ``make signoff``, ``--record`` and ``--release`` read the same databases
and gave the same figures, which the names ``signoff_part_14`` and ``signoff_top_13`` stand for
below. Verdict lines: ``signoff_dmsc_part.txt`` and ``signoff_dmsc_top.txt``.

* ``dmsc_part`` (``signoff_part_14`` on ``dmsc_part_route_11``): setup +0.221 ns at the slow corner,
  hold +0.047 ns at the fast corner, static drop 0.042% on ``VSS`` and 0.023% on ``VDD``, clock pin
  slew 100.6 ps at typical, 39.08 mW, routing, DRC, LVS and antennas clean.
* ``dmsc_top`` (``signoff_top_13`` on ``dmsc_top_route_13``): die 11,336,798 um2 against at most
  11,400,000, setup +1.529 ns, hold +0.061 ns, static drop 1.981% on ``VDD`` (at
  ``u_linebuf/g_guide[5].u_sram/hold10827``, x 4016.8 um, y 1742.9 um) and 0.140% on ``VSS``, clock
  pin slew 85.7 ps at typical, 192.66 mW on the workload, routing, DRC, LVS and antennas clean. The
  supply sources written from the final database are the same 110 ``VDD`` and 112 ``VSS`` strap
  ends as before, since the northmost straps (``VSS`` at y 2770 um, ``VDD`` at 2745 um) still fit.

The static drop on ``VDD`` is 0.019 points under its 2% share. Its worst point lies in the north
channel's lowest row, right above the line buffers' halo, as on route 12 (1.618% at the west end)
and unlike route 11 (0.139%). That row's rail now starts 0.16 um above the halo; whether the grid's
via stacks reach it there was not traced.

Own checks
----------

.. code-block:: text

   CHECK-FLOORPLAN-FINAL FAIL dmsc_part: check_floorplan dmsc_part (final placement): FAIL (632 passed, 1 failed; utilization_pct 54.0)
   CHECK-FLOORPLAN-FINAL PASS dmsc_top: check_floorplan dmsc_top (final placement): PASS (2077 passed, 0 failed; ...; utilization_pct 50.4)
   CHECK-SCAN PASS dmsc_part: 4 chains
   CHECK-SCAN PASS dmsc_top: 20 chains
   CHECK-XPROP PASS
   CHECK-POWER-IDLE PASS idle 3.48% of load (typical corner, extracted parasitics build/signoff/dmsc_top/parasitics/typ_1p20V_25C.spef and build/signoff/dmsc_part/parasitics/typ_1p20V_25C.spef)
   CHECK-CORRELATION FAIL 3 of 200 paths differ by more than 5.0%, see build/verify/correlation/correlation.tsv
   CHECK-MARGIN PASS dmsc_part: 0 of 7579 endpoints lost, worst 0.040 ns at sign-off
   CHECK-MARGIN PASS dmsc_top: 0 of 13733 endpoints lost, worst 1.660 ns at sign-off
   CHECK-FLAT-TIMING PASS 4 mode and corner sessions
   OWN CHECKS FAIL 5 of 7 checks passed, failed: check-floorplan-final check-correlation

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - floorplan on the final placement
     - FAIL (partition), PASS (top)
     - partition 54.004% of 978,151 um2 free, top 50.42% of 914,082 um2 free
   * - scan shift
     - PASS
     - 4 partition chains and 20 top chains on the routed netlists
   * - four-state simulation
     - PASS
     - no control output unknown (synthesized netlists)
   * - idle power
     - PASS
     - standard cells 5.86 mW idle against 168.61 mW load, 3.48% (typical corner, sign-off's extracted typical SPEF of both levels)
   * - estimate against extraction, partition
     - FAIL
     - 3 of 200 paths over 5%, largest 9.44% (1.171 ns estimated, 1.070 ns extracted at ``g_slot[0].u_slot_gate/u_cell/GATE``), mean 0.58%
   * - stage margin
     - PASS
     - partition 0 of 7,579 endpoints lost (worst 0.040 ns at sign-off), top 0 of 13,733 (worst 1.660 ns)
   * - flat timing
     - PASS
     - func slow setup +0.937 ns, func fast hold +0.020 ns, shift slow setup +15.397 ns, shift fast hold +0.020 ns

The partition's utilization on its placement is 54.004%, over the band's 54.0% by 0.004 points.
The 0.6 ns repair slew added about 16,000 um2 to release 1.1's 512,058 um2 of placed cells, and
spreading the pins about 2,000 um2 more. With 528,243 um2 the most rows that hold 52.0% would be
268, and the die area goal allows at most 266 at the top, so both rules hold again only once the
placed area is back under about 520,000 um2 at 266 rows or 512,600 um2 at 264. The next partition
run should hold the tighter slew only on nets driven by the weakest cells, which the limit was
meant for. The item stands in signoff/pending.

The correlation check leaves 3 of 200 paths over 5%, all ``rst_n`` to a slot clock gate (record
``dmsc_part_correlation.rst``), and stands in signoff/pending.

Repeatability
-------------

This run's partition and that of the first attempt, both at 8 threads on this machine, wrote the
same database at every stage (``stage_checksums.txt``); their GDS files differ in 1,194 bytes, the
date fields of the GDS records. Release 1.1's run had reproduced release 1.0's databases the same
way. The run of commit e3cc1cc on another machine of the same kind gave a partition
``6_final.odb`` of another checksum (167240759cb3 against a7f4cde008a0) with hold +0.0474 ns
against +0.048 ns. Only the final checksums were compared then, so the stage at which that run
parted from ours is not known: the flow repeats exactly on one machine at a fixed thread count, and
is not shown to repeat from one machine to another. ``make signoff`` now writes the checksum of every
stage's output, so the next comparison finds the first stage that differs. This run's list:

.. code-block:: text

   601286b126577a87  dmsc_part/1_synth.v
   769b07d9cf41c883  dmsc_part/2_1_floorplan.odb
   63bed5c24dbe5273  dmsc_part/2_2_scan.odb
   bb4ef6b452dd52b7  dmsc_part/2_3_pdn.odb
   fad803cf74c4ef08  dmsc_part/3_1_global_place.odb
   65dc5dcb19c5571d  dmsc_part/3_2_repair.odb
   88a85c9d206d0de0  dmsc_part/3_place.odb
   f11ffb31fabf9c80  dmsc_part/4_cts.odb
   605f379fd71cfc83  dmsc_part/5_1_grt.odb
   479a839644e164ed  dmsc_part/5_2_antenna.odb
   99875d1582c02c37  dmsc_part/5_3_route.odb
   75855e1168b07c21  dmsc_part/5_4_eco.odb
   75855e1168b07c21  dmsc_part/5_5_mend.odb
   850e6e14e7a7fa27  dmsc_part/6_final.odb
   2a40eaa301f071de  dmsc_part/6_final.gds
   9f659c6c2dbccc39  dmsc_top/1_synth.v
   ebe51402594b99cd  dmsc_top/2_1_floorplan.odb
   1feb610b9662de51  dmsc_top/2_2_scan.odb
   a10ff3d53473e93c  dmsc_top/2_3_pdn.odb
   f150759d244dea1b  dmsc_top/3_1_global_place.odb
   c79a4962c95f2c20  dmsc_top/3_2_repair.odb
   0b3b5d36af107ae7  dmsc_top/3_place.odb
   bed438c31b7669c6  dmsc_top/4_cts.odb
   8cb34c6a5746e335  dmsc_top/5_1_grt.odb
   bacdd1a5e0de2a7a  dmsc_top/5_2_antenna.odb
   91ce5f9a677c97bc  dmsc_top/5_3_route.odb
   cf4e8ef5251fb592  dmsc_top/5_4_eco.odb
   ff37dc13c66a7431  dmsc_top/5_5_mend.odb
   9ffa3e250170111d  dmsc_top/6_final.odb
   d556a8a30cca4618  dmsc_top/6_final.gds

Antenna markers of the stricter deck
------------------------------------

The stricter copy of the kit's antenna deck, which counts a driver or diode joined only through a
higher metal as absent, was traced on release 1.1's top GDS. Its 25 markers are five gate polygons
on two nets, each flagged on Metal3 to TopMetal2. The record of release 1.1 gave the Via2 field
(0.11 and 0.18) as their ratios, and one location in the partition's own coordinates.

* ``u_part0/input8427/A`` on partition input ``bc_out_guide[11]`` (top net ``net9405``): Metal3 ratio
  352.2, cumulative 353.3 against the limit of 200. In the top, a 1.2 um Metal4 bridge left 545 um of
  Metal3 joined to the partition pin with no diffusion, and both diodes (the top's beside the driver,
  the partition's 51.9 um from its buffer) joined only through Metal4. Real.
* ``u_bank/g_bank[1].u_sram/u_macro/A_DIN[56]`` inside every partition: cumulative 207.9 from Metal4
  up (Metal3 183.4), its driver joined only through Metal5 and no diode. Real, 4.0% over.

Neither level's own check sees the first: the partition's abstract carries no antenna values, and
inside the partition alone the island's ratio is about 6.

On release 1.2's top GDS (route 13, 17 minutes at 3 threads) the deck reports 8 markers, one gate
of two polygons inside the partition (so in each copy) on Metal4 to TopMetal2: the SRAM input
``u_bank/g_bank[0].u_sram/u_macro/A_BIST_ADDR[5]``, tied low by an ``sg13g2_tielo`` 15 um away,
with a cumulative ratio of 202.7 (Metal2 70.7, Metal3 116.6, Metal4 14.5) and its tie cell joined
only through Metal5. It is 1.4% over the limit, within the 220 that may stand by the sign-off
command's notes for this kit. No partition port net is flagged any more; the port buffers and their
diodes now stand side by side at the pins. Route 12, on
partition route 9 (pins 2 tracks apart), had 46 markers on 8 gates, six of them port buffers at the
window's first pins with Metal2 ratios of 247 to 250.

Hand-off
--------

``make handoff SIGNOFF_OUT=build/signoff_release THREADS=8`` in the same clone checked that each
level's ``6_final.odb`` and ``6_final.gds`` are the files that its release run read, and wrote
every view of both levels under ``build/handoff`` in 2 min 22 s: GDS, LEF, the final netlist, the
release run's SPEF per corner (``C_UNIT`` 1.12, 1 and 0.88 PF), Liberty at slow, typical and fast
timed on those SPEF files, and the SDC of both modes. Its manifest:

.. code-block:: text

   level      verdict  sign-off run
   dmsc_part  PASS     build/signoff_release/dmsc_part
   dmsc_top   PASS     build/signoff_release/dmsc_top

Not run
-------

* ``test-own-checks`` and ``make test-flow-checks-top`` were not run on the release databases.
* The strict antenna deck ran on the top's GDS only, not on a partition alone.
* The static drop's worst row was not traced to the grid's vias.

