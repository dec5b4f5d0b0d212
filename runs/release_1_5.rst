Release 1.5 candidate: minimum-area pads on the top's edge-rail stacks, the kit's extra rules on the top
========================================================================================================

The release 1.5 candidate is the design and flow of commit 7ab9be1, with the top's sign-off figures
recorded from its databases in commit fe52565. Both levels pass the release bars on its databases,
but the hand-off has not been run (below). It differs from release 1.4 by the top's grid, whose edge-rail
and halo-rail via stacks now carry Metal2 and Metal3 pads of the kit's minimum area, by the own
check ``check-drc-extra``, which runs the kit's extra rules on the top's GDS, and by
``make test-dividers`` in CI. The RTL and the partition's flow inputs are those of release 1.4.

Minimum area on the stacks
--------------------------

The top joins the band's two edge rails, and the channel rails at the line buffers' halos, to the
next rail of their net with short Metal4 straps, each ending in a Via1 to Via3 stack on both rails.
The stacked vias alone leave Metal2 and Metal3 pads of 0.29 x 0.21 um (0.061 um2), under the kit's
minimum area of 0.144 um2. Rules M2.d and M3.d are in the kit's extra rule deck only. The top's
sign-off runs the kit's main rules alone (``decks.extra_rules = false``, which is also what a
release of over 10,000 cells runs), so no check read them. The release 1.4 GDS broke both rules at
the edge rails, for example at 37.44, 1001.70 um (the ``VDD`` edge rail), 1237.44, 1009.26 um (the
rail that it is strapped to) and 2837.28, 1769.04 um.

Both pads are now drawn out to 0.70 x 0.21 um (0.147 um2) along the rail, inside the rail's height
as the vias' own pads are (``flow/dmsc_top/pdn.tcl``). A first attempt drew the Metal2 pad upright,
0.29 x 0.52 um. It reached 0.26 um into the rows, and the ECO's placement check stopped on four
antenna diodes that the detailed route's repair had put under such pads:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (4).
    ANTENNA_133
    ANTENNA_181
    ANTENNA_187
    ANTENNA_73
   [ERROR DPL-0033] detailed placement checks failed.

``ANTENNA_133`` lay at 1586.40, 1001.70 um, under the pad at 1587.44 um.

The kit's extra rules on the top
--------------------------------

``check-drc-extra`` (``tests/checks/check_drc_extra.py``) runs the kit's extra rule deck
(``sg13g2_maximal.drc``, deep mode, one thread) on the top's signed-off GDS in tiles of at most
300 um, each cut out with a 30 um halo and run as its own KLayout job, ``THREADS`` jobs at a time.
A marker counts in the tile whose core holds its centre, so that the shapes that a cut leaves
behind at a tile's edge, which lie in the halo, count nowhere. Each partition is checked 40 um in
from its edge, where the top's wires meet its pins. Its inside is left to the partition's own
sign-off run, which runs the extra rules because it is not a release run. That leaves 109 tiles
over 4.2 of the die's 11.3 mm2.

The check fails on a missing deck or GDS, a tile that times out, exits with an error or whose log
lacks the deck's closing count, and a marker that has no shape to place. Its bad case
(``make test-check-drc-extra``, ``tests/cases/checks/drc_bare_via_stack.py``) cuts a window round the
edge-rail stack at 37.44, 1001.70 um out of the final GDS and takes away the stack's two new pads.

On the final GDS of top route 16 the check passes in a 60 um window round each of the three places
named above (one tile each, 121 to 264 s):

.. code-block:: text

   window 7.44 971.70 67.44 1031.70 um:      CHECK-DRC-EXTRA PASS dmsc_top: 1 tiles, slowest 121 s, 0 markers of the kit's extra rules
   window 1207.44 979.26 1267.44 1039.26 um: CHECK-DRC-EXTRA PASS dmsc_top: 1 tiles, slowest 256 s, 0 markers of the kit's extra rules
   window 2807.28 1739.04 2867.28 1799.04 um: CHECK-DRC-EXTRA PASS dmsc_top: 1 tiles, slowest 264 s, 0 markers of the kit's extra rules

The whole check ran by hand on the same GDS, outside the make, in two parts, since its first run at
six tiles at a time (from 01:19) would have taken about two hours. That run was stopped at 03:00
once it had done the 84 tiles below y 1820.38 um (3.906 mm2), which its own functions count with
no marker. A second run with ``--window -0.24 1820.38 4080.72 2778.93`` (4 tiles at a time) did the
29 tiles above, with the same tile outlines, and passed:

.. code-block:: text

   29 tiles of at most 300 um with a 30 um halo over -0.24 1820.38 4080.72 2778.93 um, 0.350 mm2 checked
   CHECK-DRC-EXTRA PASS dmsc_top: 29 tiles, slowest 323 s, 0 markers of the kit's extra rules

Together they cover all 109 tiles of the check with no marker. The 113 tile runs took 40,183 s of
deck time, up to 933 s for a band tile beside the line buffers, whose bit cells the deck reads in
full. The make's own run of the check was stopped as it started (below). The verdict lines are in
``check_drc_extra_dmsc_top.txt``.

On the final GDS of top route 16, ``make test-check-drc-extra`` takes the pads away from the stack
at 37.44, 1001.70 um and the check fails with exactly the two markers that the release 1.4 GDS had
there:

.. code-block:: text

   pads taken from the via stack at (37.440, 1001.700) um; window 7.440 971.700 67.440 1031.700
   rule M2.d: 1 markers, at (37.440, 1001.700)
   rule M3.d: 1 markers, at (37.440, 1001.700)
   CHECK-DRC-EXTRA FAIL dmsc_top: 1 tiles, slowest 121 s, 2 markers of the kit's extra rules (M2.d 1, M3.d 1)
   OWN CHECK TEST PASS failed as expected with 'CHECK-DRC-EXTRA FAIL .*M2\.d [0-9]+.*M3\.d [0-9]+'

Its first run failed for another reason: with a relative work folder the deck could not write its
report, and the check failed on the missing report database (fixed in b170066). The release 1.4 GDS
was not built again, so the check has not been run on it in full; the bad case puts back the stack
that it had.

Divider counts in CI
--------------------

``tests/dividers.sh`` builds the partition bench and the top's stream bench with the partitions on
copies of the RTL with NUM_DIVIDERS 1, 2 and 4, but no make target ran it, so a change to the
pipelined divider, which only NUM_DIVIDERS 1 builds, passed every test in CI. ``make ci`` now runs
``make test-dividers``, which also applies the changed-RTL cases of ``tests/cases/dividers``. The case
``pipelined_stage_input_dropped`` deletes the assignment of ``shifted[stage]`` for the second stage
on. Both benches fail on it, and all six runs pass on the RTL:

.. code-block:: text

   RTL case pipelined_stage_input_dropped: part bench fails with NUM_DIVIDERS = 1, ... FAIL: 771451 mismatches, 54016 of 54016 pixels checked
   RTL case pipelined_stage_input_dropped: top bench fails with NUM_DIVIDERS = 1, edges_64x16 with the partitions: FAIL, 33335 mismatches

A fresh clone of commit 203d36c ran ``.ci/run`` with an empty HOME in 2,871 s at two threads, beside
the release run; ``make test-dividers`` took 17 minutes of it.

Run
---

A fresh clone beside the locked limits ran ``make signoff THREADS=8`` from an empty build folder.
The first attempt, at bb11bc1 with upright Metal2 pads, built the partition (route 14) and stopped
in the top's ECO (above). The make was started again at 7ab9be1, whose partition inputs are equal,
so the partition kept its stages and the top ran again from its grid stage. The own checks' scripts
were taken from 3d44f4e and b170066, which change no stage's input.

.. list-table::
   :header-rows: 1

   * - stage
     - partition route 14
     - top route 16
   * - clock tree, setup and hold WNS
     - +0.146 ns, +0.017 ns
     - +1.575 ns, +0.020 ns
   * - global route, setup WNS
     - +0.367 ns, no overflow
     - +1.378 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna nets
     - 0 markers, 6 antenna nets after one round (127 diodes)
   * - ECO
     - +0.454 ns, hold +0.030 ns, 0 markers
     - +1.326 ns, hold +0.027 ns, 0 markers, 6 antenna nets
   * - mend stage
     - no round
     - one round, 0 markers, 0 antenna nets

The partition repeated route 13's figures, and its ECO kept the wires of 32,127 unchanged nets
(32,126 at release 1.4). The top's clock tree figures equal release 1.4's. Its ECO's first detailed
route spent 25 minutes on one region, away from the rails, before it ended with 2 markers, which the
next pass cleared.

Sign-off
--------

Inside the make, the partition's ``signoff run`` (``signoff_part_17``) ended in SIGNOFF PASS (30
passed). It ran 862 KLayout rules, the kit's extra rules among them, in 1,641 s. The top's
(``signoff_top_16``) ended in SIGNOFF PASS (31 passed), its record check included, with the main
rules only (590 rules) and the note that the extra rules were not run.

``signoff run --record`` on the top's databases (commit 7ab9be1, 4 threads, beside the own checks)
ended in SIGNOFF PASS (30 passed) and wrote the top's rows of ``runs/signoff.csv`` (commit fe52565);
the partition's rows stand. ``signoff run --release`` on both levels was first started at fe52565
and stopped after about 12 minutes, before any verdict, because with it the machine ran 20 jobs on
15 cores. Once the own checks had ended it ran again, at commit 77edc7e (the records of this run,
no change to a sign-off input but the pending list's text and a comment), on the same databases:

.. code-block:: text

   SIGNOFF PASS dmsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dmsc_top: 31 passed; not applicable: frozen, rebuilt, faults

These runs are in ``build/signoff_release``; the top's ``levels`` check read the partition's run
inside the make. ``make handoff`` has not been run on them, so the delivered views are still those
of release 1.4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition setup, hold
     - +0.456 ns, +0.047 ns
     - +0.456 ns, +0.047 ns
   * - partition cells, power
     - 574,114 um2, 38.78 mW
     - 574,114 um2, 38.78 mW
   * - top setup, hold
     - +1.642 ns, +0.041 ns
     - +1.608 ns, +0.054 ns
   * - top cells at synthesis, cell area
     - 13,155, 577,208 um2
     - 13,155, 576,674 um2
   * - top power
     - 191.78 mW
     - 191.70 mW
   * - top static drop VDD, VSS
     - 0.168%, 0.145%
     - 0.169%, 0.144%
   * - top clock pin slew at typical
     - 92.4 ps
     - 93.7 ps

Own checks
----------

The own checks ran in the same make on its final databases, with the parasitics of its own sign-off
runs: six of eight pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass, partition 53.270% and top 50.470%, each inside its band
   * - ``check-scan``
     - pass, 4 partition and 20 top chains on the routed netlists
   * - ``check-xprop``
     - pass, 530 core and 151 register clocks
   * - ``check-power-idle``
     - pass, idle 3.46% of load (5.78 mW against 167.11 mW, typical corner)
   * - ``check-correlation``
     - fail, 4 of 200 paths over 5% (largest 6.25%, mean 0.64%), the same paths and figures as at
       release 1.4
   * - ``check-margin``
     - pass, 0 of 7,579 (partition) and 0 of 13,744 (top) endpoints lost
   * - ``check-flat-timing``
     - pass, setup +0.917 ns (slow), hold +0.026 ns (fast)
   * - ``check-drc-extra``
     - stopped as it started inside the make (``make stopped with status 2``), to leave the machine
       to the runs by hand above, which cover all its tiles with no marker

The flat hold figure rose from +0.008 ns at release 1.4 to +0.026 ns, the figure of release 1.3.
The make ran from 23:47 to 02:52, its own checks from 01:47, slowed by the runs by hand, the record
run and the stopped release runs, which at times put 20 jobs on 15 cores.

Unchecked
---------

* ``make handoff`` on these databases (above).
* The strict antenna deck was not run on top route 16's GDS.
* ``check-drc-extra`` leaves each partition's inside to the partition's own sign-off, so the top's
  TopMetal2 straps and their vias over a partition are checked only in its 40 um edge strip; the
  kit's extra rules have not been run on the top's GDS in one piece.
* The partition's ECO stage again kept a different number of unchanged nets (32,127), with equal
  figures.
