dmsc_part: route 5, the frozen RTL to GDS and sign-off
======================================================

Route 5 rebuilt the partition from synthesis of the frozen RTL (d90f856) with the flow as
committed, eight threads, to GDS, the three timing views and the LEF abstract. Synthesis gave
24,344 cells (24,163 logic cells). Route 3 had been built from RTL before the fixes of
``rtl_fix_gate_simulation`` and failed gate simulation, power and drop for that reason.

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree (``4_cts``)
     - +0.370
     - +0.025
     - 561,533 um2
   * - global route
     - +0.291
     - +0.031
     - overflow 0, 132 boundary diodes
   * - detailed route
     - +0.420
     - -0.006
     - 0 router markers
   * - ECO
     - +0.423
     - +0.018
     - 0 markers, 0 antenna nets, 32,022 cells
   * - sign-off, extracted
     - +0.328
     - +0.035 (fast corner)
     - 563,487 um2

The clock report of the routed tree reads:

.. code-block:: text

   corner   registers  on ports   mean ns  spread ns  worst off ns  slew ps
   slow          3578       227     1.814      0.488         0.180       67
   typ           3578       227     1.161      0.309         0.116       46
   fast          3578       227     0.796      0.215         0.079       32

Sign-off
--------

``signoff run signoff/dmsc_part.toml`` in full (``signoff_part_5``, both modes, all corners) gave:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 74 s
           fail slew/func/typ_1p20V_25C: 150.66 ps (at most 150), u_interp/pair_a_q[15]_reg/CLK; 1 of 3578 pins over
   FAIL  gatesim      20 of 21 items passed, 239 s
           fail pending/*: nothing fails under the pending row dmsc_part:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 968 s
   SIGNOFF FAIL dmsc_part (not signed off): 24 passed; failed: gatesim, power, ir, clocks; open: record

Gate simulation, power and drop failed only because their pending rows no longer matched a miss,
and the rows were removed. The workload on the final netlist draws 38.3 mW, and the static drop is
0.035% with ideal supplies at the partition's TopMetal1 pins. Setup slack is +0.328 ns at the slow
corner and hold slack +0.035 ns at the fast corner. DRC, LVS, equivalence, crossings, antenna and
electrical checks passed. The figures were written to ``signoff.csv`` by a run with ``--record``
and ``--only`` on the checks that give them.

The one miss is a clock pin at 150.66 ps of slew at the typical corner, against a limit of 150 ps.
The flow's own clock report read 46 ps as the worst slew at that corner. The difference was
not looked into. The leaf buffer of
``u_interp/pair_a_q[15]_reg`` needs a larger drive or a second buffer in the next partition run.
It stays in ``signoff/pending``.

Unchecked
---------

The own correlation and idle-power checks were not run on this route. Flat timing needs the
routed top, which does not exist yet.
