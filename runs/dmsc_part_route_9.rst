dmsc_part_route_9: the partition on whole rows, with the correlation trial adopted
==================================================================================

Route 9 is the first partition on the new outline, 2020.32 x 997.92 um (264 rows), built at 8
threads from the working copy that became commit a099fc8, without its port cells at the pins and
with the pins still 2 tracks apart. It adopts trial ``dmsc_part_route_8`` (port diodes beside their
cells, 25 um scan columns) and adds three changes for the placement estimate:

* repair holds data slews to 0.6 ns (``repair_max_transition``), so no weak cell drives a long wire,
* the port cells are fixed before antenna repair (``fix_port_cells``), and
* every saved database keeps the kit's layer R and C: ``6_final.odb`` now holds 0.103 ohm per square
  on Metal2 and 20 ohm on Via1, where release 1.1's held 0.507 and 2.

Slew limit and utilization
--------------------------

With the 0.6 ns limit set in every session, global placement's timing-driven mode kept its
virtual buffers, and the placed cell area rose from 512,058 to 528,569 um2 (54.04%, over the new
2-point band). The limit now applies only in the repair stage and at global route. The rerun
placed 526,250 um2 (53.8% of the 264-row partition's free area): repair found 661 slews over the
limit after placement and inserted 1,501 buffers in 552 nets, against 655 in 23 nets before.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - markers
   * - clock tree
     - +0.329
     - +0.017
     - 577,308
     - not run
   * - global route
     - +0.211
     - -0.009
     - 579,977
     - 0 overflow
   * - detailed route
     - +0.544
     - -0.011
     - 580,058
     - 0
   * - ECO, scaled capacitance
     - +0.443
     - +0.024
     - 580,887
     - 0
   * - sign-off ``signoff_part_12`` (4 threads)
     - +0.566
     - +0.047
     - 580,890
     - routing, DRC, LVS, antennas clean

``signoff_part_12`` passed 29 checks and failed only ``record``: cell area (580,890 against
563,640 um2), power (39.24 against 38.31 mW) and wire length (1,466,400 against 1,584,900 um)
moved by more than 2% from the release 1.1 figures in ``runs/signoff.csv``.

Placement estimate
------------------

The own correlation check on the slow extraction of ``signoff_part_12`` found 46 of 200 paths over
5% (largest 12.16%, mean 2.19%), against 48 on release 1.1. The largest error fell from 32.79%, but
the count did not:

.. code-block:: text

   200 paths, largest error 12.16% (1.872 ns estimated, 1.669 ns extracted, g_slot[2].u_slot_gate/u_cell/GATE), mean 2.19%
   CHECK-CORRELATION FAIL 46 of 200 paths differ by more than 5.0%

Of the 46, 44 are broadcast and configuration inputs to their registers, 0.17 to 0.26 ns long, each
10 to 30 ps slower on the extraction, and two are ``rst_n`` to slot gate enables. On
``bc_last_tile_col[1]`` the pin stands at x 1720.3 um, its buffer at x 1815.9 um and the register
back at x 1713.5 um, so the port net carries 36.8 fF extracted against 28.7 estimated and the
buffer's net 32.0 against 23.3. Over all inputs the buffer lay a median 71 um from its pin (p90
110 um) and 73 um from its farthest load: repair had inserted the buffers after global placement,
and legalization pushed them out of the full rows of the pin corner, where the 201 pins took only
192 um of the 394 um window at 2 tracks apart. Trial ``dmsc_part_route_10`` fixes that.

The reset to ``g_slot[2]`` is now buffered: ``_156_`` (o21ai_1) drives 15 fF, and the path's
slews stay under 0.2 ns.
