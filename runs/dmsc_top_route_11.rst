dmsc_top_route_11: the mend stage after the ECO
===============================================

Route 11 is route 10's back end with one stage more, ``5_5_mend``, between the ECO and the fill.
Route 10 had ended its ECO with one router marker, a Metal2 short between ``VSS`` and
``u_linebuf/_0319_``, and one antenna net, ``net10283``, and its sign-off ``signoff_top_10`` failed
on both. Route 11 is the top of the clean-checkout ``make signoff`` run at commit 40f441b (8
threads, record ``release_1_1.rst``). The stages before the mend read the same inputs as route 10's
and gave the same figures.

Cause
-----

The short lay under a TopMetal1 ``VSS`` strap, where the strap's via stack reaches the Metal1 rail
at y 1028.16 um and its Metal2 to Metal5 pads span x 1222.60 to 1227.40 um. The net joins
``u_linebuf/_1408_/Y`` in the row below the rail to ``u_linebuf/_1409_/B1`` in the row above, both
under the strap. The router's last wire ran up Metal2 at x 1227.12 um, across the edge of the pad:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:u_linebuf/_0319_
           bbox = (1227.0200, 1028.0150) - (1227.2200, 1028.3050) on Layer Metal2

The ECO's router kept this one marker to its last iteration (20). The antenna net reaches 355.61
times its gate area on Metal2 at ``fanout10235/A``, and the ECO's one antenna round left it.

Fix
---

``flow/common/mend.tcl`` reads the router's last markers from the database (category ``DRC``)
and, in up to three rounds, destroys the wires of the signal nets in a window round each marker
(the marker's own box, then 5 and 15 um), puts diodes on the nets over the antenna ratio with
``repair_antennas``, and runs the router again with the ECO's settings. Every other wire stays as
routed. A database with no marker and no antenna net passes through unchanged, as the partition's
did (the same checksum before and after). The layout facts no longer legalize a routed database,
so ``make images`` draws route 11 from ``5_5_mend.odb``.

Trial on route 10's ECO database
--------------------------------

The stage ran first on a copy of route 10's ``5_4_eco.odb`` (8 threads, commit 510c0dd):

.. code-block:: text

   mend: 1 router markers and 1 antenna nets before
   mend: round 1, window 0 um, wires of 1 nets destroyed: u_linebuf/_0319_
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 0.
   mend: round 1 left 0 router markers and 0 antenna nets

The router's first pass put the rerouted net across its neighbours (108 markers, all on
``u_linebuf/_0319_``), and iteration 11 ended clean, after 11 minutes. The new wire leaves the
driver on Metal2, climbs to Metal4 and crosses the rail at x 1227.84 um, one track clear of the
via stack, and comes back down to Metal2 at the load.

A sign-off run of the mended database beside the flow (``signoff_top_10m``, 4 threads, with the
partition run of the working copy) found no short, no routing or LVS error in the top and no antenna
net. Its DRC did not finish: KLayout was killed at 17 GB while the clean-checkout run and a
partition trial shared the machine. Its levels and record checks failed because the partition
run that it was given had judged another copy of the partition's GDS. Those results stand only as
a trial; the figures below are the clean-checkout run's.

Stages
------

Route 11 as built by the clean-checkout run. Every stage up to the ECO wrote the same database as
route 10's (checksum of ``5_4_eco.odb`` 32b74a197914), and the mend stage the same as the trial's
(``5_5_mend.odb`` 21c2bd64ed69). The partition is ``dmsc_part_route_7`` rebuilt again to the same
database (``6_final.odb`` a7f4cde008a0).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or markers
     - cells
   * - clock tree, estimated
     - +1.691
     - +0.032
     - not run
     - 20,302
   * - global route and repair
     - +1.482
     - +0.036
     - 0 overflow
     - 21,363
   * - detailed route and one antenna round, extracted
     - +1.582
     - +0.011
     - 3 markers, 5 antenna nets
     - 21,452
   * - ECO, extracted with scaled capacitance, one antenna round
     - +1.556
     - +0.020
     - 1 marker, 1 antenna net
     - 21,617
   * - mend, one round (1 net rerouted, 1 diode), extracted at nominal
     - +1.648
     - +0.022
     - 0 markers, 0 antenna nets
     - 21,618

The mend stage reports timing on the flow's nominal extraction, while the ECO's row carries
sign-off's scaling, so the two rows' slacks do not compare directly.

Sign-off
--------

``signoff_top_11`` (``signoff run signoff/dmsc_top.toml -j 8`` in the clean-checkout run) ends in
SIGNOFF OPEN with 29 checks passed, open only on the die area goal:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 176 s
   PASS  routing      6 of 6 items passed, 1203 s
   PASS  lvs          11 of 11 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1412 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.1414e+07 (at most 1.14e+07)
   SIGNOFF OPEN dmsc_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - route 10 (``signoff_top_10``)
     - route 11 (``signoff_top_11``)
   * - setup, slow corner
     - +1.652 ns
     - +1.652 ns
   * - hold, fast corner
     - +0.051 ns
     - +0.051 ns
   * - routing and LVS
     - one short, ``VSS`` to ``u_linebuf/_0319_``
     - clean (0 of 20,847 signal nets open, 0 shorts)
   * - antenna nets
     - 1
     - 0
   * - DRC
     - clean
     - clean (590 KLayout rules)
   * - static drop, VSS and VDD
     - 1.227%, 0.139%
     - 1.227%, 0.139%
   * - clock pin slew at typical, worst capacitance
     - 109.68 ps, 596.2 fF
     - 109.68 ps, 596.2 fF
   * - power on the workload, typical
     - 190.5 mW
     - 190.5 mW
   * - die area
     - 11,413,919 um2
     - 11,413,919 um2

The layout picture ``dmsc_top_route.png`` is drawn by ``flow/layout_image.py`` from the facts
that ``flow/common/floorplan_facts.tcl`` reads from the trial's ``5_5_mend.odb``, whose checksum
equals the clean-checkout run's.

What is left
------------

- The die area goal, as in routes 9 and 10.
- The capacitance on ``u_bcast/bc_last_tile_col[2]_reg/Q`` still passes by 3.8 fF.
- The mend stage times its result on the flow's nominal extraction; the ECO before it times with
  sign-off's scaling.
- The stage has no bad-input case of its own beyond route 10's database; a database with a marker
  that rerouting within 15 um cannot clear would end the stage with the markers counted in its
  report, and sign-off would fail on them.
