dmsc_top_place_5: wrapper placement, shared ties and the 740-row outline
==========================================================================

The floorplan of ``dmsc_top_place_4`` (macro-free centre, line buffers in pairs at the band's ends)
taken to global route again after the causes below were read from its congestion reports and from
the net count at each channel cut. Each attempt ran in a folder of its own at 8 threads, from the
top's synthesized netlist of the RTL of commit a5b5ab5 and the partition views of
``dmsc_part_route_7``. Global routing stops on overflow, so where it overflowed no repair ran and
the timing is the clock tree stage's. The last attempt is the flow of commit d47aeea.

Causes read
-----------

- Tie cells (attempt 4). ``dmsc_top_place_4`` moved each of the 5,043 tie cells beside its load, but
  legalization in the full channel stretches took them up to 170 um along the channel: 104 of the
  282 nets at the busiest cut of the south channel (x 2744 um) were tie nets. Each tie input now
  joins the nearest tie of its kind within 25 um that has fewer than 8 loads (about 1,150 ties).
- Read capture (attempt 5). Placement's own places had been kept for the wrapper registers inside
  their stretch. Read capture registers stood hundreds of micrometres from their data pins, and the
  lane selects, placed once at the centre of connections that had not moved yet, stayed at the
  centre's edge, so all 128 word bits of a raw buffer crossed the cut there
  (``u_linebuf/even_word[12]_reg`` at x 1511 um feeding ``_1528_`` at 1581 um, and so on for each
  bit). Registers on a line buffer pin now go in front of it; every other wrapper cell goes to the
  centre of its connections in the pair, three times over.
- Write lanes (attempt 6). The write lane registers, drawn together by their shared enable, spanned
  263 um to their word registers on the median (``g_guide_write[4].lanes[0]`` at x 3242 um, its word
  register at 2506 um). Scan pins and nets of more than 8 pins are no longer counted: 112 um.
- Channel depth (attempts 5 to 8). At 739 rows the band is 771.22 um; after the two line buffer
  rows (336.46 um each), the 10 um seam and the two 10 um halos, 68.3 um is left for the channels,
  but the rows start at the die's edge and the partitions' inner edges fall mid-row, so 17 whole
  rows fit: 10 and 7, or 9 and 8. The south channel needs 10 (the raw buffers' read capture), the
  north one 8. Rows drawn from the south partitions' edge (1.84 um above the die's) would give 10
  and 8, but detailed placement's check then fails the south partitions, which reach below the
  first row (``DPL-0011 Padding check failed`` on ``u_part2`` and ``u_part3``, with the core set to
  the rows or to the die alike). One row more (740 rows, 2797.20 um) gives 10 and 8.

Global route
------------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup, hold (ns)
     - overflow
     - wire (m)
     - where
   * - 4
     - ties moved beside their loads (flow of ``dmsc_top_place_4``)
     - +1.703, +0.038 after the tree
     - 11,144
     - 4.95
     - south channel and over ``u_part2``, ``u_part3``
   * - 5
     - ties shared, registers on buffer pins in front of them, selects placed three times, 10 and 7 rows
     - +1.756, +0.029 after the tree
     - 31
     - 3.89
     - north channel over the north-east pair, Metal5 over ``g_guide[5]``
   * - 6
     - every wrapper cell placed again, scan pins and nets over 8 pins not counted
     - +1.115, +0.028 after the tree
     - 34
     - 3.99
     - the same
   * - 6, 150 extra iterations (trial flow, not committed)
     - the same database
     - the same
     - 42 (stopped at iteration 73)
     - 4.00
     - the same
   * - 7
     - 9 and 8 rows
     - +1.790, +0.007 after the tree
     - 148
     - 3.61
     - south channel, x 2400 to 3000 um
   * - 8
     - output bits over the half of each row nearest the seam
     - +1.660, +0.030 after the tree
     - 225
     - 4.00
     - Metal5 over the north-east buffers (3 tracks a gcell there)
   * - 9
     - rows from the south partitions' edge
     - stopped at detailed placement (DPL-0011)
     - not run
     - not run
     -
   * - 10
     - 740 rows, 10 and 8 (flow of d47aeea)
     - +1.453, +0.036 after repair on global routes
     - 0
     - 3.37
     -

Net count at the busiest cut of each channel (floorplan check, on the placed database):

.. list-table::
   :header-rows: 1

   * - attempt
     - south channel nets / tracks
     - north channel nets / tracks
     - utilization
   * - 4 (9 and 8 rows)
     - 288 / 208
     - 149 / 190
     - 54.8%
   * - 5 (10 and 7)
     - 194 / 226
     - 151 / 172
     - 51.5%
   * - 6 (10 and 7)
     - 193 / 226
     - 140 / 172
     - 51.5%
   * - 7 (9 and 8)
     - 205 / 208
     - 147 / 190
     - 51.5%
   * - 10 (740 rows, 10 and 8)
     - 194 / 226
     - 131 / 190
     - 50.6%

The wrapper stretches hold 62% (south) and 67% (north) of their area at 740 rows; at 739 rows with
10 and 7 rows the north ones held 76%, and its overflow lay there.

Outcome
-------

Ten attempts did not route the 739-row outline of the die area goal; the best left 31 gcells over
capacity by one track each. The flow draws 740 rows: 4080.48 x 2797.20 um, 11,413,919 um2 against
the goal of at most 11,400,000 um2 (0.12% over), and the die area goal stands in signoff/pending
with that figure. The 740-row outline is the top's floorplan from commit d47aeea; its back end is
``dmsc_top_route_9``.

Not run: detailed routing of attempts 4 to 9.
