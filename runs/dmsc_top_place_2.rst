dmsc_top: placement 2, buffers of the plain channels
====================================================

Placement 1 and the first runs before it stopped in the repair stage on one buffer:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire2739
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

``wire2739`` (``wire2729`` in the first runs) is a ``sg13g2_buf_16`` at (2393.0, 27.3) um, inside
``u_part3`` near the die's south edge. It drives ``scan_out[4]`` from a buffer in the band at
(2420.4, 1372.8) um. It is already in the globally placed database. The timing-driven repair inside
global placement inserted it on the 1,370 um net and kept it. The nearest rows are those of the
south plain channel, 228 um to the west, at the end of the 240 um (500 sites) that detailed
placement searches. No halo or macro of the band was involved.

Global placement left it there because the ports at the outer ends of the plain channels pull
their logic towards them. The register port, the resets and ``clk`` and ``reg_clk`` enter at the
north end of the north channel and the test ports at the south end of the south channel, 1,030 um
from the band. Before the clock tree, each clock net also pulls all its flops towards its port.
After global placement, 1,799 cells lay over macros, among them ``u_csr`` flops over ``u_part0``
next to the north channel.

Fix
---

Each channel port now gets a buffer at the channel's band end before global placement, fixed on a
free site of the channel's rows (``flow/dmsc_top/channels.tcl``). The clock ports get a
``sg13g2_buf_8`` there, which becomes the root of their tree at the north end of the spine. An
output's buffer drives the port alone. The top's own scan ports get theirs once the chains are
stitched. Placement now pulls this logic to the band, and the long nets run straight up the
channels, where repair buffers them.

Logic must stay out of the channels too, which the soft blockages did not do. Detailed placement
put four gates and two flops into the north channel's mouth. The channels are now hard blockages for
global placement and exclusive regions afterwards, whose groups hold only the buffers that the
flow fixes there. Port buffers and repair buffers that land in a channel are fixed on its nearest
free sites before each legalization (``place_channel_cells``).

Four attempts failed on the way.

.. list-table::
   :header-rows: 1

   * - attempt
     - tool line
     - cause
   * - port buffers moved to the band end in repair
     - ``DPL-0036`` on ``wire2739``
     - the buffer came from global placement, not from repair
   * - hard blockages through legalization
     - ``DPL-0004 Placed in rows check failed (179)``
     - ``check_placement`` counts a fixed cell on a blocked row as off its row
   * - exclusive regions during global placement
     - ``GPL-0304 RePlAce diverged at initial iteration``
     - a group with no movable cell
   * - ``repair_timing -max_utilization 75`` at the top
     - ``RSZ-0025 max utilization reached``
     - the partitions and line buffers fill 89% of the core

The last one was a fixed limit that suited the partition only. Each level now sets its own
``max_utilization``. Placement 2 ran with 75 for the partition, about 57% of its free area, and 93
for the top, about 58% of its free area. Placement 3 changes both with the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - first runs, attempt 4
     - placement 1
     - placement 2
   * - stage reached
     - repair (DPL-0036)
     - repair (DPL-0036)
     - detailed placement
   * - cells over macros after global placement
     - 1,799
     - not counted
     - 1,184 (4 over ``u_part1``)
   * - setup WNS, slow corner (ns)
     - -31.94 at global placement
     - +0.40 at global placement
     - +0.113
   * - setup TNS (ns)
     - -14,012 at global placement
     - 0 at global placement
     - 0
   * - hold WNS, ideal clocks (ns)
     - not run
     - not run
     - -0.528
   * - largest move in legalization (um)
     - not run
     - not run
     - 390.9
   * - cell area (um2)
     - not run
     - not run
     - 515,983

The worst path runs from ``u_seq/in_frame_reg`` through the active set in ``u_cfg_cdc`` to
``u_seq/advance_reg``. The netlists of both levels changed between the two placements, since the
RTL was being reduced in area at the same time.

Unchecked and open
------------------

Global placement still does not converge. It stops at an overflow of 0.19, reverts to its best
snapshot (``GPL-0999``), and leaves 1,180 cells over the line buffers, most of them ``u_linebuf``
logic that reads the north and the south row of buffers and so is drawn to the 10 um seam between
them. Legalization moves them to the logic channels and the spine, up to 391 um. Five line-buffer
data inputs sit at their 0.60 ns slew limit. Global routing, the clock tree and hold repair are
not run, and the channel buffers on ``clk`` and ``reg_clk`` are not yet judged as tree roots.
