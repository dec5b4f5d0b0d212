dmsc_top: route 2, band congestion
==================================

Route 1 stopped in global routing with 104,475 overflow. This run looked for the cause on the
placed top before any more routing, by global routing without extra iterations
(``-allow_congestion``) and reading the congestion report and the nets in it. The trials placed
the top on views written from the placed partition of route 5 with estimated wires and ideal
clocks, so their timing means nothing and their repair buffers differ from a real run. They judge
congestion only. The full back end then ran on the views of the routed partition
(``dmsc_part_route_6``).

Cause
-----

On the first pass of the frozen floorplan, 44% of the routing resources were in use and the
overflow was local, between x = 1500 and 3500 um:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          196969        119364           60.60%             9 /  1 / 16154
   Metal5          574374        233859           40.72%            11 /  1 / 21655
   Total          1197872        529879           44.24%            23 / 23 / 55753

The band's logic channels were 49 um of cells and a 10 um halo deep. Only Metal3 and Metal5 run
east and west there, about 160 tracks after the adjustments. A net can use Metal5 over a line
buffer only by a TopMetal1 jog, which is why the congested tiles over the macros were mostly
vertical ones. Counting the nets whose pins span a vertical cut through the band gave about 400
nets in each half of the band east of the spine: the line buffers' write bus and read words, the
partitions' ``px_data`` on the way to the merge, and the broadcast near the partitions' pins.

The guide ring sent each macro's whole 64-bit read word to one output select, 384 wires that
met at the spine, although only one 16-bit lane of one word leaves that select on each advance.

Fixes
-----

- ``dmsc_linebuf`` selects the lane beside each guide macro, in the new unit ``dmsc_guide_lane``,
  so 16 wires a macro reach the output select. The register stages and their timing are
  unchanged, and the bench passes all ten runs on it. This is the RTL change after the freeze,
  and this report is its reason.
- The band grows from 801.46 to 888.40 um, which makes each logic channel 92.7 um of cells
  deep. The die becomes 4080.48 x 2910.60 um, an aspect of 1.40, the lowest that the floorplan
  check accepts.
- At the top, global routing keeps 0.5 of Metal2, 0.3 of Metal3 and 0.1 above in reserve, where
  the partition keeps 0.65, 0.5 and 0.15.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, first pass
     - overflow after 30 iterations
   * - frozen floorplan and RTL
     - 55,753
     - not run
   * - band 888.40 um
     - 27,052
     - not run
   * - band 888.40 um and lane select
     - 21,734
     - not run
   * - the same with the top's reserve
     - 19,243
     - 365

In the last trial the first pass still put 13,000 of its overflow over the partitions, along
the row of tiles that holds their pins. The router runs the wires of the broadcast from one
partition's pins to the other's along that row, whose tiles are mostly inside the abstract.
The extra iterations moved them into the channel.

A trial of the lane select and the reserve on the frozen 801.46 um band never left the repair
stage: it was still running there after three and a half hours and was stopped, so whether the
narrower band routes is not known.

Cost
----

The wider band lowers the top's standard-cell utilization. The trial with both fixes read 34.6%
on its repaired placement, against 50% in the specification and at least 42% in the floorplan
check, which now fails on it.

Back end on the routed partition's views
----------------------------------------

Synthesis of the top at commit 812fd8b gave 12,302 cells (12,240 logic cells, 4,475 flops, 42
clock gates). Placement, the clock tree and its repairs took six minutes at 8 threads:

.. code-block:: text

   partition branch: 8 buffers, pins at 2.031 ns, launch registers at 4.196 ns, insertion 2.202 ns, capture 4.233 ns
   stage 4_cts: level dmsc_top stage 4_cts setup_wns_ns 0.466 setup_tns_ns 0.000 hold_wns_ns 0.017 hold_tns_ns 0.000 cells 22487 cell_area_um2 535365.9

The four partitions capture 37 ps after the mean of the broadcast launch registers at the slow
corner and within 4 ps of each other. The clock report of the placed tree still fails on the
top's own registers. It reads ``u_csr/reg_set[255]_reg`` 1.515 ns before the mean at the slow
corner, because it holds the ``reg_clk`` registers to the mean of all registers of both clocks,
and a clock pin in ``u_linebuf`` at 545 ps of slew at the typical corner on estimated wires. Neither
was looked into further. The ECO stage's slew repair would act on the second once routed.

Global routing of the stage, with 527 boundary diodes, ran three rounds of 50 extra iterations
and had begun a fourth. After each round the router took the non-default rule off one clock net
and started again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_3_net29_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_linebuf\/guide_read_clk\[2\]
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_csr\/g_gain\[10\].gain_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_linebuf\/raw_word_clk

It was stopped in the fourth round, after nearly three hours, so there is no routed database,
GDS or sign-off run of the top. A session beside it routed the same clock tree with the
non-default rules taken off all 181 clock nets, no boundary diodes and 50 extra iterations
(``-allow_congestion``), in 42 minutes:

.. code-block:: text

   Metal3          346232        188055           54.31%             2 /  0 / 61
   Metal5          704251        233985           33.22%             2 /  1 / 319
   Total          1659556        623251           37.56%             7 /  3 / 410

The 410 left are tiles over by one or two tracks, scattered along both logic channels and over
the line buffers' edges near them, as ``dmsc_top_route.png`` shows in magenta over the placed
top after the tree (drawn by ``flow/layout_image.py`` from that session's congestion report).
The partitions' pin rows are clear.

Not done
--------

- No detailed routing, ECO, fill, GDS or sign-off of the top.
- The partition branch was balanced at the slow corner only.
- Whether the narrower band would route with the lane select is not known.
