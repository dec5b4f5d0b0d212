dmsc_top_place_4: the floorplan with a macro-free centre
=========================================================

The top's die takes the 739 rows that the die area goal allows (4080.48 x 2793.42 um, a band of
771.22 um). The centre of the band, 882.56 um between the line buffers' halos, holds the top's
logic under both partitions' pin windows. The line buffers stand in pairs towards the band's ends,
rows back to back with a 10 um seam, which leaves the south channel 9 rows and the north channel 8.
The pixel input enters along the seam at the west edge and the output leaves over the east pairs,
both on Metal5, each port with a buffer fixed at the centre's edge. Each pair's wrapper logic (write
registers, read capture, guide lane select) is moved into the stretch of channel that its pins face
after global placement. Global placement with a region for each stretch diverged (GPL-0304), and
exclusive regions left the repeaters and port buffers over the buffers no legal site (DPL-0036), so
the stretches are not fences. Flow: the working tree after commit f8d5d8c; partition views of
``dmsc_part_route_6``.

Global route
------------

Each attempt was taken to global route at 8 threads (attempt 3 at 4). None routed; global routing
stops on overflow, so no repair ran and the timing below is the clock tree stage's.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup, hold after the tree (ns)
     - overflow (Metal3)
     - wire (m)
     - where
   * - 1
     - raw buffers inner west, wrapper stretches
     - +1.550, +0.017
     - 28,257 (12,597)
     - 5.16
     - west pairs, north-west worst, nets pushed over ``u_part0``
   * - 2
     - own write registers per buffer, interleaved lanes (runs/rtl_linebuf_channels.rst)
     - +1.041, +0.023
     - 33,498 (14,137)
     - 5.49
     - the same
   * - 3
     - both raw buffers in the south row (9-row channel)
     - +1.697, +0.043
     - 11,268 (3,787)
     - 4.97
     - south channel, east and west, over ``u_part2`` and ``u_part3``

The layout picture of attempt 1 with the congested tiles is runs/dmsc_top_place_4_grt1.png.

Cause found
-----------

The congestion report names tie nets first. In attempt 2 the nets most often over ``u_part0`` join a
flop's ``RESET_B`` or a line buffer's BIST pin to an ``sg13g2_tiehi`` or ``sg13g2_tielo`` up to
760 um away, some across the band (``u_linebuf/g_guide[3].u_lane/word[0]_reg`` at y 1763 um, its
tie at y 1015 um). The tie cells are placed beside their loads before the wrapper logic moves into
its stretch, and legalization then pushes them out of the full north stretches. About 5,000 tie
cells serve the top. The floorplan check's own net count at the busiest cut of each channel read
272 (south) and 260 (north) nets on 208 and 190 tracks in attempt 1, and counts these tie nets too.

The flow of this commit moves each tie cell back beside its load after the wrapper logic moves, on
attempt 3's floorplan. That placement (5,043 tie cells moved, wrapper stretches at 69%, 69%, 67%
and 67% of their area) was not taken to global route.

Not run
-------

Detailed routing, the ECO and sign-off of this floorplan; the floorplan check's bad cases on the top
(``make test-flow-checks-top``) against this floorplan. The top's routed database remains
``dmsc_top_route_8b`` of the first floorplan (flow of commit a771c15).
