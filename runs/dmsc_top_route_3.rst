dmsc_top: route 3, global routing without clock rules
=====================================================

Route 2 left the top without a global route. Its stage restarted each time the router took the
non-default rule off one clock net, and a trial without the rules kept 410 overflow. This run
removed both causes and reached a global route with no overflow, and then stopped on timing at
the end of the global route stage. All runs read the views of the routed partition
``dmsc_part_route_6`` and ran at 8 threads, the trials at 4.

Trials at global route
----------------------

Three copies of the flow ran from the floorplan to the global route stage side by side, each with
``-apply_ndr none`` on the top's clock tree. They differ in placement density and in the share of
each layer that global routing keeps in reserve.

.. list-table::
   :header-rows: 1

   * - trial
     - density
     - reserve on Metal2, Metal3, Metal4, Metal5
     - result
   * - E1
     - 0.55
     - 0.45, 0.15, 0.1, 0.0
     - still over after 44 extra iterations, stopped
   * - E2
     - 0.45
     - 0.45, 0.15, 0.1, 0.0
     - still over after 43 extra iterations, stopped
   * - E3
     - 0.45
     - 0.4, 0.1, 0.05, 0.0
     - no overflow after 14 extra iterations, 3 min 15 s

The flow took the settings of E3.

.. code-block:: text

   Metal3          462633        182292           39.40%             0 /  0 /  0
   Metal5          821447        155863           18.97%             0 /  0 /  0
   Total          1959164        494833           25.26%             0 /  0 /  0

Other fixes in this run
-----------------------

- The clock report now holds each clock to its own mean. On the placed top of route 2 it no
  longer fails on the ``reg_clk`` registers, and it showed that the merge's port registers
  (``u_merge/count[1:0]``, ``read_pointer[1:0]``) arrived 0.70 ns after the ``clk`` mean at the
  slow corner. They hung on a leaf buffer in the spine, 1.6 mm away.
- ``flow/dmsc_top/clock.tcl`` now gives each leaf with a port register more than 0.25 ns late
  a buffer chain of its own along the nearer logic channel, started higher up the same branch.
  On route 2's placement every port register of ``clk`` then arrived within 0.36 ns of the mean
  (limit 0.50 ns). On this run's placement five leaves of the input FIFO moved from 5.26 to 5.31
  ns down to 4.83 to 5.06 ns, against a mean of 4.95 ns.
- The ports of scan chain 19, which holds the ``reg_clk`` flops, now count from ``reg_clk``. From
  ``clk`` they fell under the crossing bound, which failed setup at the head of the chain by
  0.21 ns in the flow and gave its ends no hold check in either mode.

Global route stage
------------------

After the tree the top met setup by 1.626 ns and hold by 0.004 ns on estimated wires, with 23,118
cells. The stage's global route had no overflow, and repair on the routed wires left setup at
+0.242 ns. Hold repair then found 1,073 endpoints, the worst 0.630 ns short, and after it setup
failed by 6.419 ns:

.. code-block:: text

   [INFO RSZ-0046] Found 1073 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.630 | -128.066 | u_linebuf/g_guide[3].u_lane/word[1]_reg/SCD
       final |       0 |       0 |            0 |    +0.2% |  -0.274 |  -1.216 | u_cfg_cdc/active[124]_reg/D
   stage 5_1_grt: level dmsc_top stage 5_1_grt setup_wns_ns -6.419 setup_tns_ns -147.415 hold_wns_ns -0.274 hold_tns_ns -1.226 cells 24884 cell_area_um2 574977.9 overflow 0 boundary_diodes 530
   Error: route.tcl, 64 setup WNS -6.419315039003801 ns at global route: fix before detailed routing

A copy of the stage that saved the database before and after hold repair showed the cause on the
worst path. The flop ``u_cfg_cdc/_250_`` in the north channel drives two loads in the south
channel. Before hold repair its net crossed the band in the spine, 290 um west, partly on
TopMetal1. Hold repair put a delay cell halfway between driver and load, over the line buffers,
and legalization moved it into the spine. The incremental route that followed took the net round
the band's west end, 2 mm away. The flop then drove 0.95 pF with a slew of 4.4 ns.

The same trial route showed that the band's crossings are the weak point. Of 123 nets with pins
in both logic channels, 95 were routed over more than 600 um of width and only 37 used TopMetal1
over the line buffers. The placement estimate counts every such net as a straight crossing, so the
tree, the repairs and hold repair all see wires that routing then lengthens.

Two ways of putting the delay cells in before the stage's own route were tried and stopped.

- Hold repair on a first global route in the same session, ahead of the stage's route. The
  stage's route then left 17 overflow (11 on Metal4), with 5.34 m of wire against 4.09 m and
  TopMetal1 at 2.85% against 26.15%.
- Hold repair on a trial global route at the end of the clock tree stage, before the stage's
  own repairs. It found 2,156 endpoints, the worst 3.40 ns short, and had not finished its first
  iteration after 40 minutes. It was stopped.

Neither is in the flow. The flow at commit d3cd7bb ends in the error above.

A third trial ran the stage as it stands and repaired setup once more after hold repair. That
mended the 57 failing endpoints with 3 resizes and 2 buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 57 endpoints with setup violations.
       final |       0 |       3 |        2 |      0 |     3 |    +0.0% |    0.077 |      -41.8 |        0.0 |      0 | u_seq/s_axis_tready_reg/D
   worst slack max 0.08
   worst slack min -0.27

Commit ec14d6c adds that step for levels that set ``setup_after_hold``, which only the top does.
The partition's stages do not run it, so they were not rerun and its signed-off database stands.

Next
----

- Keep the cells of each line-buffer row's wrappers and lane selects in the channel that its pins
  face, so that fewer nets cross the band, and find why global routing leaves TopMetal1 over the
  line buffers mostly unused.

Clock report of the placed tree
-------------------------------

The stage's clock tree, rebuilt from the same flow, gives this report on estimated wires. Every
port register is within the 0.50 ns tolerance of its own clock's mean. The tree's own step put the
partitions' capture 19 ps after the mean of the broadcast launch registers at the slow corner
(pins at 2.647 ns, launch at 4.830 ns, insertion 2.202 ns), and the four pins lie within 3 ps. The report still
fails on clock slew. One gated clock pin in ``u_gain`` reads 663 ps at the typical corner and a
``reg_clk`` pin 157 ps. The ECO stage's slew repair acts on such nets only once they are routed,
and these were not looked into further.

.. code-block:: text

   corner  clock      registers  on ports   mean ns  spread ns  worst off ns  port off ns  slew ps
   slow    clk             3802        90     4.932      0.886         0.443        0.225      670
   slow    reg_clk          673       355     2.969      0.248         0.160        0.125      169
   FAIL typ: clock slew 663 ps at u_gain/product_sum[18]_reg/CLK, over 150 ps
   FAIL typ: clock slew 157 ps at u_cfg_cdc/transfer[209]_reg/CLK, over 150 ps

The early sign-off of the placed top (``signoff run --early``) passed its sdc check with the new
scan port constraints, and the floorplan check reads 33.9% utilization at placement, as in
route 2. ``dmsc_top_place.png`` shows this run's placement.

Not done
--------

- No detailed routing, ECO, fill, GDS or sign-off of the top.
- No clock report of a routed top, and no look at the two clock pins over the slew limit.
