dmsc_top: route 5, detailed routing to the end of the route stage
===================================================================

Route 5 continued route 4's database after antenna repair at global routing (``5_2_antenna``,
flow of commit ec14d6c) with the router settings of commit f31f475: the top's router stops after
iteration 12 and writes its markers at every iteration. The stages before it were not rerun,
since the change adds settings that only detailed routing and the ECO read; their input stamps
were written again by hand to say so. The run read the views of the routed partition
``dmsc_part_route_6`` and ran at 8 threads.

Detailed route
--------------

The router repeated route 4's iterations exactly (34,654, 7,850, 7,193, 930 ... 452 after
iteration 9) and ended iteration 12 with 184 markers. The per-iteration reports show where they
lie. After iteration 3, 577 of 930 markers sat in one corner of 57 by 117 um at the east edge;
after iteration 8, 474 of 485; after iteration 12, 181 of 184 (counted in 100 um tiles from
``5_3_route.drc.rpt-N.rpt``):

.. code-block:: text

   iteration 8: 485 markers
   [('Metal3', 155), ('Metal2', 142), ('Metal4', 118), ('Metal5', 69), ('TopMetal1', 1)]
   (4000.0, 1400.0) 396
   (4000.0, 1500.0) 78
   (2300.0, 1100.0) 4

The markers are shorts and spacing between the merge's nets (``u_merge/entries[303]``,
``u_merge/net5839``) and the rails. The cause is the pin placement: ``place_pins`` put all 260
``m_axis_*`` pins within 84 um of the east edge (y 1451.1 to 1534.7 um, a pin every 0.32 um on
Metal3 and Metal5), although their region is the band's whole east edge, 848 um, and the merge's
port registers crowded round them.

Antenna repair on the routed wires
----------------------------------

The stage then repaired antennas in three rounds, each a diode insertion and a further run of the
router to iteration 12. Every round put its diodes into the same crowded corner and left more
markers than the one before:

.. list-table::
   :header-rows: 1

   * - round
     - antenna nets
     - diodes
     - markers after the router
   * - router alone
     - 66
     - 176
     - 184
   * - 1
     - 11
     - 31
     - 356
   * - 2
     - 2
     - 10
     - 527
   * - 3
     - 1 (left)
     -
     - 663

The stage's own line, from extracted wires:

.. code-block:: text

   stage 5_3_route: level dmsc_top stage 5_3_route setup_wns_ns -3.748 setup_tns_ns -9.255 hold_wns_ns -0.536 hold_tns_ns -90.818 cells 25209 cell_area_um2 576795.9 router_markers 663 antenna_nets 1

Setup at the slow corner reads 3.75 ns short on extracted wires, against +0.272 ns estimated on
global routes. The worst path was not read. The ECO's first step found clock nets with a single
load and slews of 1.1 to 2.4 ns (``pipe_clk``, ``u_cfg_cdc/active_clk``,
``u_cfg_cdc/transfer_clk``), which points at clock wires detoured or broken in the crowded
corner; that was not confirmed.

ECO
---

The ECO stage of commit 213b889 added 609 cells (clock buffers for slew and delay cells for hold)
and destroyed only the wires of nets on new cells. It reported no such wire (0 nets), and the
router then stopped on its own pin patches read back from the saved database:

.. code-block:: text

   eco: 609 cells added, 609 cells new or changed
   eco: wires of 0 nets destroyed
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(454.56, 1112.16) end=(455.02, 1113.97), layer Metal2 on net net7914

This is the fault that made the partition's ECO destroy every wire. The flow now does the same at
the top (commit after 213b889), with the ECO's router stopped after iteration 12.

Trial: output pins spread over the east edge
--------------------------------------------

A copy of the flow (6 threads, then 4) placed the 260 output pins one by one, evenly over the
band's east edge on Metal3 tracks, bits 0 to 127 (the north partitions' bands) in the north half,
and ran from the floorplan. The merge then spread along the edge instead of crowding one corner.

- Clock tree: setup +1.558 ns, hold -0.039 ns (one endpoint), 23,111 cells.
- Global route with route 4's reserve (Metal3 0.1): 34 overflow after 50 extra iterations, all
  one track over in 12 tiles of the south logic channel, at x = 497, 2117 and 3146 um. The
  stage stopped.
- Global route with Metal3 0.05: no overflow after 15 extra iterations, 2 min 29 s; setup
  +0.13 ns and hold -0.84 ns (1,427 endpoints, the worst on a scan data pin) before repair. Hold
  repair then stopped the stage: the legalization inside ``repair_timing`` could not place one
  delay cell (DPL-0036, ``hold14881``), within its own limits of 500 sites and 100 rows.

The flow does not take the pin placement yet: the hold repair's legalization has to be mended
first.

Not done
--------

- The ECO with every wire destroyed, fill, GDS, the top's clock report, the top's sign-off run,
  the strict antenna deck and flat timing were not run in this session.
- Where the delay cell ``hold14881`` of the trial was put, and why it lay over 100 rows from a
  free site, was not read, since the stage wrote no database.
- Next: spread the output pins (the trial's placement), mend the hold repair's legalization, and
  give antenna repair at the top one round, since each round here added markers.
