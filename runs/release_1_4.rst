Release 1.4: requests one edge after the copy, clean-checkout sign-off run
=========================================================================

Release 1.4 is the design and flow of commit 78f1039 with the top's sign-off figures recorded from
its databases (release commit 5056a7f). It differs from release 1.3 by the register side's
requests, which now rise one ``reg_clk`` edge after the copy behind flags that the register reset
clears (record ``rtl_fix_grant_reset.rst``), and by antenna repair on routed wires in one pass a
round. The partition's RTL and flow inputs are those of release 1.3.

A fresh clone beside the locked limits ran ``make signoff THREADS=8`` from an empty build folder:
partition route 13 and top route 15, ``signoff run`` on each (the partition's at 4 threads beside
the top's back end), the own checks and the stage checksums.

First attempt
-------------

The clone first held commit 75b0f97, whose partition inputs equal release 1.4's, and built the
partition (``make backend-dmsc_part``) while the RTL change was written, synthesized the top at
4218098 and ran ``make signoff`` at 4f16227. The make judges each stage's inputs by content, and the
inputs of every stage kept from these steps equal those of 78f1039. The
top's detailed route left 51 antenna nets. Its one round of repair inserted 119 diodes in a first
pass, and a second pass over the same wires, with one net left, could not legalize four diodes:

.. code-block:: text

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0015] Inserted 119 diodes.
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [ERROR DPL-0036] Detailed placement failed.

The stage stopped with its database unwritten. Commit 78f1039 repairs once a round, as the warning
asks, in the route, ECO and mend stages. The run was started again on 78f1039: the changed script
is read from global routing on, so both levels ran again from there. The partition's views came out
equal by content, so the top kept its placement and clock tree, and its global route repeated the
first attempt's figures.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - partition route 13
     - top route 15
   * - clock tree, setup and hold WNS
     - +0.146 ns, +0.017 ns
     - +1.575 ns, +0.020 ns
   * - global route, setup WNS
     - +0.367 ns, no overflow
     - +1.418 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna nets
     - 0 markers, 51 antenna nets, 9 after one round (119 diodes)
   * - ECO
     - +0.454 ns, hold +0.030 ns, 0 markers
     - +1.337 ns, hold +0.009 ns, 0 markers, 1 antenna net (42 hold buffers, 29 diodes)
   * - mend stage
     - no round
     - one round, 0 markers, 0 antenna nets

The make on 78f1039 started at 06:20 and ended at 08:29 (2 h 09 min). The partition ran again from
global routing to its views in 29 minutes, and its sign-off ran beside the top's back end; the top
ran from global routing to GDS in 38 minutes (the ECO 13 of them), its sign-off ended at 07:50, and
the own checks took 39 minutes. The top's ``--record`` run, the strict antenna deck and a CI run in
another clone shared the machine.

The partition's ECO kept the wires of 32,126 unchanged nets (32,127 and 32,123 in the two runs of
release 1.3), with the same timing, cells and markers as route 12.

Sign-off
--------

Inside the make, the partition's ``signoff run`` ended in SIGNOFF PASS (30 passed), with the
figures recorded at release 1.3. The top's passed 30 checks and failed only its record, which held
release 1.3's figures:

.. code-block:: text

   fail excepted_endpoints: 5064, recorded as 5056 (within 0.02)

``signoff run --record`` on the top's databases (commit 78f1039, 4 threads, beside the own checks)
ended in SIGNOFF PASS and wrote the top's rows of ``runs/signoff.csv``; the partition's rows stand.
On the release commit 5056a7f, ``signoff run --release`` on the same databases gives:

.. code-block:: text

   SIGNOFF PASS dmsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dmsc_top: 31 passed; not applicable: frozen, rebuilt, faults

These are ``signoff_part_16`` and ``signoff_top_15`` in ``build/signoff_release``; the top's
``levels`` check read the partition's run inside the make. Their figures equal those of the runs
inside the make. ``make handoff SIGNOFF_OUT=build/signoff_release`` at 5056a7f wrote every view from
them (manifest PASS, PASS). Each delivered SDC, read with the delivered netlist in a fresh OpenSTA
session, propagates every clock, and the flow's own functional SDCs leave them ideal there.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition setup, hold
     - +0.456 ns, +0.047 ns
     - +0.456 ns, +0.047 ns
   * - partition cells, power
     - 574,114 um2, 38.78 mW
     - 574,114 um2, 38.78 mW
   * - top setup, hold
     - +1.479 ns, +0.048 ns
     - +1.642 ns, +0.041 ns
   * - top cells at synthesis, cell area
     - 13,194, 573,076 um2
     - 13,155, 577,208 um2
   * - top power
     - 191.67 mW
     - 191.78 mW
   * - top static drop VDD, VSS
     - 0.196%, 0.139%
     - 0.168%, 0.145%
   * - top clock pin slew at typical
     - 108.8 ps
     - 92.4 ps

Own checks
----------

The own checks ran in the same run on its final databases, with the parasitics of its own sign-off
runs: six of seven pass.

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
     - pass, idle 3.45% of load (5.77 mW against 167.19 mW, typical corner)
   * - ``check-correlation``
     - fail, 4 of 200 paths over 5% (largest 6.25%, mean 0.64%), the same paths and figures as at
       release 1.3
   * - ``check-margin``
     - pass, 0 of 7,579 (partition) and 0 of 13,744 (top) endpoints lost
   * - ``check-flat-timing``
     - pass, setup +0.917 ns (slow), hold +0.008 ns (fast)

The flat hold figure fell from +0.026 ns at release 1.3. Its worst path runs from the broadcast
register ``u_bcast/bc_raw[11]_reg`` to ``u_part3/raw_q[11]_reg``, and the top's own sign-off, which
reads the partition's timing view, gives +0.041 ns. The partitions' clock pins arrive 0.21 to 0.27 ns
later at the slow corner than at release 1.3 (1.320 to 1.388 ns in the flow's clock report), and the
``clk`` register mean rose from 3.307 to 3.543 ns, so the top's tree moved as a whole.

Unchecked
---------

* The strict antenna deck (the kit's deck with a driver joined only through a higher metal counted
  as absent) ran on the top's GDS in about 17 minutes and reports two gates, both within the 220 that
  may stand; their nets were not traced:

  .. code-block:: text

     Ant.b_Metal3..TopMetal2   (802.6, 372.0)    sum_m1_tm2 204.1   inside u_part2
     Ant.b_Metal3..TopMetal2   (1150.1, 1002.6)  sum_m1_tm2 200.9

* The partition's ECO stage differs between runs of equal inputs (above); the partition's netlist and
  timing views came out equal by content, its GDS did not.
* The top's record gained 8 excepted endpoints (5,064 against 5,056); the endpoints were not listed.
