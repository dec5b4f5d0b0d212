dmsc_top: route 4, first detailed route
=======================================

Route 4 is the flow of commit ec14d6c, route 3 with setup repaired once more after hold repair
at the global route stage. It read the views of the routed partition ``dmsc_part_route_6`` and
ran at 8 threads. The partition's stages were not rerun, since the new step does not apply to
them.

Global route
------------

The stage now passes its own judgement and the top reached detailed routing for the first time.

.. code-block:: text

   stage 4_cts: level dmsc_top stage 4_cts setup_wns_ns 1.626 setup_tns_ns 0.000 hold_wns_ns 0.004 hold_tns_ns 0.000 cells 23118 cell_area_um2 549948.3
   stage 5_1_grt: level dmsc_top stage 5_1_grt setup_wns_ns 0.077 setup_tns_ns 0.000 hold_wns_ns -0.274 hold_tns_ns -1.226 cells 24886 cell_area_um2 575037.8 overflow 0 boundary_diodes 530
   stage 5_2_antenna: setup_wns_ns 0.272, hold_wns_ns -0.266, cells 24992, antenna_nets 0

Hold is left 0.27 ns short at ``u_cfg_cdc/active[124]_reg/D`` on global routes. The ECO stage
repairs hold again on extracted wires.

Detailed route
--------------

The router's first iterations cut the violations quickly, and then slowly:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 34,654
   * - 1
     - 7,850
   * - 2
     - 7,193
   * - 3
     - 930
   * - 4
     - 639
   * - 7
     - 499
   * - 8
     - 485
   * - 9
     - 452

After the first passes most were shorts on Metal5 and Metal2, where global routing keeps no
reserve on Metal5 and 0.4 of Metal2. By iteration 9 the rest spread over Metal2 to Metal5, and the ninth iteration alone took 15 minutes:

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       37     12     68      6
   Short               91     98     89     51

The session's runs ended during detailed routing, so the router was stopped. There is no routed
database, ECO, fill, GDS or sign-off run of the top yet.

Not done
--------

- Where the last violations lie was not read, since the router writes its report only every ten
  iterations.
- Whether a larger reserve on Metal5 would route faster was not tried. Route 3's trials showed
  that a reserve of 0.1 on Metal5 left global routing with overflow.
