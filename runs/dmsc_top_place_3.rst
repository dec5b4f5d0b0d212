dmsc_top: placement 3, partition size for the reduced RTL
=========================================================

The RTL of both levels was reduced in area while the top was being placed. With the floorplan of
placement 2, the new netlists placed at both levels, but the top's floorplan check failed:

.. code-block:: text

   FAIL utilization 41.1% outside 50.0 +/- 8.0 points
   check_floorplan dmsc_top: FAIL (2071 passed, 1 failed; utilization_pct 41.1)

Diagnosis
---------

The utilization counts cell area over the core less macros, halos and plain channels. The top's
free area lies almost all in the band, whose height the line buffers and the two logic channels
fix and whose width is that of two partitions and a plain channel. The partition's free area is its
core less the two banks and their halos. So the partition's width sets both levels' utilization,
its height the partition's alone, and the two together the die's aspect. With 513,000 um2 of cells
in the partition and 442,000 um2 in the top at global placement, the 2125.44 x 1030 um partition
left both levels low:

.. list-table::
   :header-rows: 1

   * - partition (um)
     - die (um)
     - aspect
     - partition (%)
     - top (%)
   * - 2125.44 x 1030
     - 4290.72 x 2861.46
     - 1.50
     - 45.7
     - 38.6
   * - 2080.32 x 1030
     - 4200.48 x 2861.46
     - 1.47
     - 47.6
     - 41.2
   * - 2020.32 x 1011.1
     - 4080.48 x 2823.66
     - 1.45
     - 52.6
     - 45.3
   * - 2000.16 x 1030
     - 4040.16 x 2861.46
     - 1.41
     - 51.6
     - 46.8

The figures are computed from the cell areas of the run before the change, the partition's after
repair and the top's at global placement. A top at 50% needs a partition of about 2000 um or less,
which takes the aspect to 1.41 or lower, or, with a lower partition, the partition above 54%.

Fix
---

The partition is now 2020.32 x 1011.1 um. The width is 4,209 tracks of 0.48 um, so mirrored copies
keep their pins on the top's tracks. The height makes the die 747 rows of 3.78 um with the band of
801.46 um, which keeps the partitions in the core and both logic channels at 12 rows (45.36 um)
of placeable depth. The partition's logic strip is 364 um deep and its logic column 421 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - new RTL, old floorplan
     - placement 3
     - placement 3, rerun
   * - partition utilization at global placement (%)
     - 45.0
     - 51.8
     - 51.7
   * - top utilization at global placement (%)
     - 38.6
     - 45.3
     - 45.1
   * - top utilization after placement (%)
     - 41.1
     - 47.9
     - 48.0
   * - partition setup WNS, slow corner (ns)
     - +1.281
     - +1.281
     - +1.281
   * - top setup WNS, slow corner (ns)
     - +0.849
     - +0.238
     - +0.952
   * - top hold WNS, ideal clocks (ns)
     - -0.560
     - -0.613
     - -0.612
   * - top cell area (um2)
     - 470,588
     - 467,194
     - 468,123
   * - largest move in legalization (um)
     - 375.2
     - 369.6
     - 366.4

The rerun has the repair limits below and the netlists of the RTL as it stood then, with
24,324 partition cells and 12,516 top cells from synthesis. The partition's worst path is the bank
read into ``u_bank/bank_a_data`` in all three. The top's ran from ``u_seq/in_frame_reg`` to
``u_seq/advance_reg`` in placement 3 and to ``u_seq/s_axis_tready_reg`` in the rerun. Why the
first was 0.61 ns tighter than before the change is not read.

The limit of repair's utilization moved with the floorplan. The partition's banks and the top's
partitions and line buffers now fill 49% and 89% of the cores, and the top's cells had already
reached 93.3% of its core in placement 3. ``max_utilization`` is now 76 for the partition and 94 for the top, each about
56% of the free area, below the floorplan check's upper bounds.

Unchecked
---------

The top stays below its 50% target, at 48.0% after placement, since a narrower die would leave the
3:2 aspect. Four line-buffer data inputs missed their 0.60 ns slew limit by up to 0.04 ns in placement 3,
and one in the rerun. Global
placement still stops at an overflow of 0.19. The RTL is still being reduced, so these sizes hold
only for the netlists of these runs.
