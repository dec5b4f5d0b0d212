dmsc_part: route 2, first full sign-off
=======================================

Route 2 is route 1 with the root's drive and the trunk buffer distance of the route 1 record, and
with every routed figure extracted by the kit's ``IHP_rcx_patterns.rules``. It ran through fill,
GDS, the three corners' views and the clock report, and then through a full sign-off
(``signoff_part``, both modes, slow, typical and fast corners). The stages were run twice, the
second time because scripts among the stages' hashed inputs changed while the first run went on;
both runs gave the same figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other figures
   * - clock tree
     - +0.538
     - +0.012
     - 97 hold delay cells, tree depth 9 to 10
   * - global route
     - +0.459
     - +0.043
     - no overflow, Metal2 60.7% and Metal3 58.4% used, 133 port diodes
   * - antenna repair
     - +0.377
     - +0.043
     - 32 violations mended by 20 diodes and 20 jumpers
   * - detailed route
     - +0.903
     - +0.011
     - no router marker, 3 antenna nets mended by 3 diodes and rerouted
   * - fill
     - not timed
     - not timed
     - 59,554 fill cells, 40,105 other cells, 629,225 um2

The views' sessions, one corner each and with the constraints without their driving cell, read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - mean register clock arrival (ns)
     - register arrival spread (ns)
     - largest clock pin slew (ps)
   * - slow
     - +0.903
     - +0.016
     - 1.575
     - 0.117
     - 48
   * - typical
     - +2.606
     - +0.030
     - 1.006
     - 0.074
     - 32
   * - fast
     - +3.047
     - +0.008
     - 0.692
     - 0.051
     - 22

Registers on port paths lie within 3 ps of the mean at every corner, against 500 ps allowed.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 94 s
   PASS  clocks       10 of 10 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1158 s
   FAIL  equiv        5 of 6 items passed, 511 s
           fail registers: 234 of 3203 registers' next states differ from the synthesised netlist
   SIGNOFF FAIL dmsc_part (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim,
   equiv, rtl, structure, power, ir, sdc, record

Timing, clocks, electrical, placement, grid, antenna, routing, DRC and LVS passed. Sign-off read a
setup slack of +0.789 ns (functional, slow) and a hold slack of +0.017 ns (functional, fast),
with 180 ps of clock skew, 35 ps of port skew and 41 ps of clock slew.

Failed checks
-------------

The bench, coverage, mutants, gate simulation, power and drop checks did not run: the bench
does not build, since ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` has no ``[[macro]]`` entry in the
partition's sign-off configuration. The sdc check failed on every port, since that configuration
has no ``[[timing.port]]`` entry yet. Structure failed on ``test_mode``, which nothing in the
partition reads. Record failed because ``runs/signoff.csv`` has no row for the partition.

The equivalence check failed because the copied ``1_synth.v`` is not the netlist that the placed
database was built from. A synthesis of the committed RTL gave the same netlist as the copy, with
``g_horizontal.left_a`` and ``pair_a_q`` registers, while the placed database holds
``left_q`` and ``right_q`` registers. The placed database came from RTL that was being edited at
the time and no synthesis of it is kept. A second run of the equivalence check alone
(``signoff_equiv``), with the netlist written from the copied placed database as its start, passed
6 of 6 items, so the back end kept the placed logic. The rtl check failed for the same reason as
the first equivalence check, against the RTL of the work tree, which has since gained slot clock
gates that the layout lacks.

Nothing of the back end was waived. Density was not checked, and the banks are black boxes to
DRC and LVS.
