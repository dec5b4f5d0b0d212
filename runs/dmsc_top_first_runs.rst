dmsc_top: first floorplan, grid and placement attempts
======================================================

The first runs of the top stopped three times before placement. Each stop and its fix follow.

Partitions outside the core
---------------------------

.. code-block:: text

   [ERROR MPL-0034] Cannot place u_part0 at (0, 1830) (2125.44, 2860), outside of the core (0, 0) (4290.72, 2857.68).

The core is cut to whole rows of 3.78 um, so a die of 2 x 1030 + 800 um left the north partitions
2.32 um above the last row. The band is now 801.46 um, which makes the die 757 rows high. Both logic
channels keep 12 whole rows (45.36 um) of placeable depth.

Rows between line buffers without a grid
----------------------------------------

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1313.2800, 1080.8600) - (1318.5600, 1780.6000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The 10 um gaps between neighbouring line buffers kept short rows, whose Metal1 rails no TopMetal1
strap reached. Nothing can be placed there (the halos cover them), so ``cut_rows -row_min_width 20``
now drops rows shorter than 20 um.

No free port for the top's own chains
-------------------------------------

.. code-block:: text

   Error: global_place.tcl, 10 stitch: no free scan port for chain 0

The RTL ties ``scan_out[19:16]`` low, and synthesis put a buffer between the tie cell and each
port, which ``remove_buffers`` keeps. The stitching script now counts a port as free when a tie
cell drives it directly or through buffers, and removes those buffers with the tie cells.
