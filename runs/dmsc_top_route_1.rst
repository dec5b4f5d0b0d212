dmsc_top: route 1, clock tree and global route
==============================================

The top's back end ran on the partition views of ``dmsc_part_route_3``. Three trials of the clock
tree on the earlier placement of the top came first, and they decided the clock plan. The run
then placed the top again, built the tree and stopped in global routing, which did not converge.
No detailed routing, GDS or sign-off of the top's layout was run.

Clock tree trials
-----------------

The trials ran ``flow/common/cts.tcl`` on a copy of the placed top of ``dmsc_top_place_3`` with
the views of ``dmsc_part_route_2``. The first tree skipped the whole ungated clock:

.. code-block:: text

   [WARNING CTS-0105] Net "clk" already has clock buffer channel_clk29. Skipping...
   [WARNING CTS-0105] Net "net29" already has clock buffer channel_clk29. Skipping...

The tree builder skips a net whose driver is a buffer that timing repair inserted, and the clock
ports' buffers in the spine came from ``insert_buffer``. They are now marked as the netlist's own
before the tree is built. The second trial then failed to legalize eight trunk buffers that the
tree put over partitions, up to half a partition's height from the nearest row (DPL-0036). The
top's back end now lets legalization move a cell up to 1,100 um.

The third tree met setup and hold, but it had delayed the partitions' clock pins to the registers'
latency and ignored their insertion delay:

.. code-block:: text

   ARR u_part0/clk 3.796730
   ARR u_part3/clk 3.428184
   BCMEAN 4.496564010752689 n=93

With 1.575 ns inside the partition, the partitions captured 0.5 to 0.9 ns after the broadcast
launch registers at the slow corner. The tree builder had put 22 delay buffers on the way to
``u_part0/clk``. The partitions' clock pins are now left out of the tree and get a branch of their
own (``flow/dmsc_top/clock.tcl``). It is a chain of ``sg13g2_buf_16`` in the spine and one buffer
beside each pin, whose length is set at the slow corner from two trial lengths so that the pin's
arrival plus the partition's mean register arrival meets the mean arrival of the ``u_bcast``
registers.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - tree builder
     - own branch (trial)
     - own branch (route 1)
   * - partition views
     - route 2
     - route 2
     - route 3
   * - partition pins (ns)
     - 3.43 to 3.80
     - 2.952 (mean)
     - 2.756 (mean)
   * - partition insertion (ns)
     - 1.575
     - 1.575
     - 1.911
   * - partition capture (ns)
     - 5.00 to 5.37
     - 4.527
     - 4.667
   * - broadcast launch (ns)
     - 4.497
     - 4.575
     - 4.637
   * - hold buffers
     - 1,217
     - 905
     - 1,063
   * - setup / hold WNS after the stage (ns)
     - +0.170 / +0.020
     - +0.283 / +0.017
     - +0.333 / -0.002

Most hold buffers mend paths between the top's own registers behind different clock gates, not
the partition inputs. Before repair, 1,189 endpoints missed hold by up to 1.12 ns in route 1.

Global route
------------

The stage put 512 boundary diodes beside the top gates at the partitions' pins and ran global
routing with the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5). After 20 minutes it was at the 19th of 50 extra iterations and was stopped. A session of
the same settings with no extra iteration (``-allow_congestion``) gave the overflow of the first
pass, and a second one with 0.1 on every layer showed that the adjustments are not the cause:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow, stage settings
     - overflow, adjustments of 0.1
   * - Metal2
     - 4,980
     - 4,601
   * - Metal3
     - 36,623
     - 27,755
   * - Metal4
     - 21,808
     - 17,244
   * - Metal5
     - 35,686
     - 19,302
   * - TopMetal1
     - 5,378
     - 4,031
   * - total
     - 104,475
     - 72,933

Usage is 39% of the resources in the second session, so the overflow is local. Of the 20,000
tiles that the report lists, the overflow over the partitions, where the abstract leaves no
capacity, is 17,265, and in the band it peaks between x = 2250 and 2500 um (21,630), east of
the spine, where the broadcast and output pins of ``u_part1`` and ``u_part3`` lie. The picture
``dmsc_top_route.png`` shows the congested tiles of the first session in magenta over the top
after the tree. They cover the line buffers of the middle and the east of the band, where only
Metal5 and TopMetal1 cross the macros, and reach into the partitions' edges.

The partition's abstract blocks every layer over the whole partition. An abstract without
``-bloat_occupied_layers`` was written to see whether the top could route over it, but it still
covers 78% of Metal5 and 97% of TopMetal1. The floorplan needs more routing in the band, or
pins spread along the partition edges, before the top can route.

Clock pins
----------

``flow/clock_report.py`` on the tree of route 1, with placement-estimated wires and the
partition's clock report of ``dmsc_part_route_3``, reads:

.. code-block:: text

   corner   registers  on ports   mean ns  spread ns  worst off ns  slew ps
   slow          4475       445     4.594      3.033         1.731     1182
   typ           4475       445     3.087      2.263         1.144     1160
   fast          4475       445     2.234      1.838         0.845     1152
   corner  block clock pin              arrival ns insertion ns capture ns
   slow    u_part0/clk                       2.749        1.911      4.660
   slow    u_part1/clk                       2.751        1.911      4.662
   slow    u_part2/clk                       2.750        1.911      4.661
   slow    u_part3/clk                       2.749        1.911      4.660
   fast    u_part0/clk                       1.338        0.839      2.177
   fast    u_part1/clk                       1.339        0.839      2.178
   fast    u_part2/clk                       1.339        0.839      2.178
   fast    u_part3/clk                       1.338        0.839      2.177
   FAIL slow: u_cfg_cdc/transfer[183]_reg/CLK arrives -1.731 ns from the mean, beyond 0.500 ns
   FAIL typ: clock slew 1160 ps at u_cfg_cdc/_271_/CLK, over 150 ps

The four partitions capture within 2 ps of each other at every corner, and 23 ps after the mean of
the broadcast launch registers at the slow corner. The top's own tree fails the report. Its
registers spread over 3.0 ns at the slow corner, and one clock pin in ``u_cfg_cdc`` has a slew of
1.16 ns. Neither was looked into further.

Unchecked
---------

The branch is balanced at the slow corner only; the fast corner's figures above follow from it. The power grid of the top, TopMetal2 straps across the die joined to the partitions' TopMetal1
pins and Metal5 straps over the line buffers, passed ``check_power_grid`` at the grid stage. The
ends of its 56 TopMetal2 straps a net are the sources of the drop check in
``signoff/dmsc_top.toml``, written by ``flow/power_sources.tcl``. No drop analysis ran.
