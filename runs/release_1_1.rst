Release 1.1: clean-checkout sign-off run
=========================================

Release 1.1 is the design and flow of commit 40f441b. It differs from release 1.0 by the mend stage
after the ECO (record ``dmsc_top_route_11.rst``) and by the pending list. A fresh clone of that
commit, with an empty build folder, ran ``make signoff THREADS=8``, which built both levels from the
RTL to GDS, ran ``signoff run`` on each and then the own checks. It took 3 h 33 min (12,800 s): the partition's back end and sign-off 41 minutes, the top's
synthesis and back end 121 minutes (the mend stage 15 of them), its sign-off 24 minutes and the own
checks 28 minutes. A partition trial at 4 threads and a sign-off of the mended route 10 database at
4 threads shared the machine for part of that time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dmsc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN dmsc_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
          fail die_area_um2: 1.1414e+07 (at most 1.14e+07)

The lock check has nothing to compare in a clone outside the project's folder, and reads N/A
there; it passes in the working copy and in CI.

- ``dmsc_part`` (``signoff_part_11`` on ``dmsc_part_route_7``, the same database as
  ``signoff_part_7`` and ``signoff_part_10`` by checksum, a7f4cde008a0) is signed off: setup
  +0.326 ns, hold +0.048 ns, 38.31 mW.
- ``dmsc_top`` (``signoff_top_11`` on ``dmsc_top_route_11``) passes every check but the die area
  goal: setup +1.652 ns at the slow corner, hold +0.051 ns at the fast corner, static drop 1.227%
  on ``VSS`` and 0.139% on ``VDD``, clock pin slew 109.68 ps at typical, worst capacitance 596.2 fF
  of 600 fF, 190.5 mW on the workload at typical, and routing, DRC, LVS and antennas clean. The die
  area, 11,413,919 um2 against at most 11,400,000 um2, stands in signoff/pending. Record
  ``dmsc_top_route_11.rst``.

The design is therefore not signed off at release 1.1. Every stage of both levels up to the top's
ECO wrote the same database as in release 1.0.

Own checks
----------

.. code-block:: text

   CHECK-SCAN PASS dmsc_part: 4 chains
   CHECK-SCAN PASS dmsc_top: 20 chains
   CHECK-XPROP PASS
   CHECK-POWER-IDLE PASS idle 3.47% of load (typical corner, extracted parasitics build/signoff/dmsc_top/parasitics/typ_1p20V_25C.spef and build/signoff/dmsc_part/parasitics/typ_1p20V_25C.spef)
   CHECK-CORRELATION FAIL 48 of 200 paths differ by more than 5.0%, see build/verify/correlation/correlation.tsv
   CHECK-MARGIN PASS dmsc_part: 0 of 7579 endpoints lost, worst 0.270 ns at sign-off
   CHECK-MARGIN PASS dmsc_top: 0 of 13733 endpoints lost, worst 1.440 ns at sign-off
   CHECK-FLAT-TIMING PASS 4 mode and corner sessions
   OWN CHECKS FAIL 5 of 6 checks passed, failed: check-correlation
   rc 2 seconds 12800

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - PASS
     - 4 partition chains and 20 top chains on the routed netlists
   * - four-state simulation
     - PASS
     - no control output unknown over 530 core and 151 register clocks (synthesized netlists)
   * - idle power
     - PASS
     - standard cells 5.76 mW idle against 166.08 mW load, 3.47% (typical corner, sign-off's extracted typical SPEF of both levels)
   * - estimate against extraction, partition
     - FAIL
     - 48 of 200 paths over 5%, largest 32.79% (0.207 ns estimated, 0.308 ns extracted at ``out_guide_q[15]_reg/D``), mean 3.18%
   * - stage margin
     - PASS
     - partition 0 of 7,579 endpoints lost (worst 0.270 ns at sign-off), top 0 of 13,733 (worst 1.440 ns)
   * - flat timing
     - PASS
     - func slow setup +0.939 ns, func fast hold +0.020 ns, shift slow setup +14.976 ns, shift fast hold +0.030 ns

The figures equal those of release 1.0: the partition's database is the same, and the top's
changed by one rerouted net and one diode. The correlation check stays a listed miss; the
partition trial ``dmsc_part_route_8`` (record ``dmsc_part_correlation.rst``) brought it to 32 of
200 and is not in this release.

The stricter copy of the kit's antenna deck that counts a driver joined only through a higher
metal as absent ran on the top's GDS afterwards (KLayout, 948 s). It reports 25 markers under
``Ant.b``, five gate polygons in ``u_part0`` (x 1697.5 to 1698.1 um, y 1817.2 to 1819.5 um) and
``u_part2`` (x 1502.4 um, y 383.3 to 385.9 um), each on Metal3 to TopMetal2, with ratios of 0.11 and
0.18 in the report's own fields. Sign-off's antenna check passes on both levels. These markers were
not traced to their nets.

Hand-off
--------

The same clone was brought to commit 83b6929, which changes no input of any stage: it adds the top's
bench runs to CI, and times the hand-off's Liberty models on the sign-off run's parasitics of each
corner. ``make handoff THREADS=8`` then checked that each level's ``6_final.odb`` and
``6_final.gds`` are the files that its sign-off run read, and wrote every view of both levels under
``build/handoff`` in 2 minutes: GDS, LEF, the final netlist, the sign-off run's SPEF per corner
(``C_UNIT`` 1.12, 1 and 0.88 PF), Liberty at slow, typical and fast timed on those SPEF files, and
the SDC of both modes. Its manifest names the verdicts beside the views:

.. code-block:: text

   level      verdict  sign-off run
   dmsc_part  PASS     build/signoff/dmsc_part
   dmsc_top   OPEN     build/signoff/dmsc_top

The scaling reaches the wire part of each pin's load: the first input pin of the top's fast model
reads 0.0792 pF in the hand-off and 0.0884 pF in the build folder's nominal model.

Release bars
------------

Both release runs ran in the same clone at 40f441b after ``make signoff``, at 4 threads, each with
its own output folder:

.. code-block:: text

   signoff run signoff/dmsc_top.toml --release -j 4 --out build/signoff/dmsc_top_release -D part_run=build/signoff/dmsc_part
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.1414e+07 (at most 1.14e+07)
   SIGNOFF FAIL dmsc_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

   signoff run signoff/dmsc_part.toml --release -j 4 --out build/signoff/dmsc_part_release
   SIGNOFF PASS dmsc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars a pending row no longer holds an item open, so the die area goal fails the
top's run, and it is the only check that does.
