Flow checks on the real design
==============================

The flow's own checks (``make ci-flow``, ``check-floorplan``, ``check-floorplan-top`` and
``test-flow-checks``) had only run on a scratch netlist. This record gives what they showed on the
netlists of both levels and what changed in them.

Partition
---------

``check-flow`` and ``check-floorplan`` passed on the partition's global placement at once
(utilization 51.8%, four chains of 820 and 821 flops). One weakness showed in the log:
``check_setup`` prints nothing when every endpoint is constrained, and ``check_flow.py`` took the
missing warning for a count of zero. The check session now writes the count in every case
(``flow-check unconstrained_endpoints``), and a log without it fails.

Top
---

The first run of ``check-floorplan-top`` on a placed top, an attempt of placement 2 that still had
soft blockages over the plain channels, failed five checks:

.. code-block:: text

   FAIL 115 cells within 10.0 um of u_part0
   FAIL 156 cells within 10.0 um of u_part1
   FAIL 188 cells within 10.0 um of u_part2
   FAIL 179 cells within 10.0 um of u_part3
   FAIL 6 cells other than repeaters in a plain channel

The first four came from the check, which gave the partitions the line buffers' 10 um halo,
while the floorplan lets the band's logic channels reach right up to the partitions' pin edges. A
cell may now not overlap a partition, and the line buffers keep their halo. The fifth was a real
fault of the flow, mended by the exclusive regions of the second placement record.

The check also left out three of the targets:

* Scan chains at the top were traced only through its own flops. The trace now also passes a
  partition from its ``scan_in[i]`` to its ``scan_out[i]``, and the top must show its 4 chains and
  16 chains through partitions.
* No chain may end on a synchronizer's first stage. Synthesis keeps the register names of most
  synchronizer flops but not of the two ``dmsc_sync`` copies that reset to 1, whose flops come out
  as ``_5_`` and ``_6_``. The flow therefore finds a first stage by its connections, as a flop of a
  ``dmsc_sync`` or ``dmsc_reset_sync`` instance whose data comes from outside that instance
  (``synchronizers.tcl``), and finds 10 at the top and none in the partition. The stitcher keeps
  them away from a chain's end, the facts list them, and the check fails on a chain that ends on
  one, or at the top when it finds none.
* Pins were held to a fixed 0.48 um grid on Metal2 and Metal4 only. Each pin, the top's and every
  partition pin as placed in the top, must now lie on a routing track of its own layer, read from
  the database.

Checks seen failing
-------------------

``make test-flow-checks`` runs each bad input of ``tests/cases/flow`` through the check that it
belongs to, four sessions at a time, and passes only when that check fails with its own message.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - level
   * - constraint that matches nothing
     - ``unmatched_port.sdc``
     - partition
   * - unconstrained endpoints
     - ``unconstrained_outputs.sdc``
     - partition
   * - illegal macro
     - ``macro_off_grid.tcl``
     - partition
   * - unconnected supply
     - ``supply_cut.tcl``
     - partition
   * - macro orientation
     - ``bank_flipped.tcl``
     - partition
   * - pin sides
     - ``pin_north.tcl``
     - partition
   * - pins on tracks
     - ``pin_off_track.tcl``
     - partition
   * - utilization
     - ``cells_removed.tcl``
     - partition
   * - keep-outs
     - ``cell_in_halo.tcl``
     - partition
   * - scan chains complete
     - ``chain_cut.tcl``
     - partition
   * - routing layers
     - ``layers_above_metal5.tcl``
     - partition
   * - partition pins on the top's tracks
     - ``partition_off_track.tcl``
     - top
   * - plain channel width
     - ``channel_wide.tcl``
     - top
   * - band channel depth
     - ``band_channel_shallow.tcl``
     - top
   * - aspect
     - ``die_square.tcl``
     - top
   * - repeaters only in a plain channel
     - ``logic_in_channel.tcl``
     - top
   * - chain end on a first stage
     - ``chain_ends_on_first_stage.tcl``
     - top
   * - synchronizers found
     - ``synchronizers_renamed.tcl``
     - top

All 18 failed as they should on the reruns of ``dmsc_part_place_4`` and ``dmsc_top_place_3``.

On the 740-row top of ``dmsc_top_route_9`` (``make test-flow-checks-top``, placed database of the
flow of commit d47aeea) the seven top cases fail as they should. ``band_channel_shallow.tcl`` moves
the south row of line buffers four rows down, to a 22.68 um channel; the fourteen rows that it
moved before put the row over the south partitions once the channel had 10 rows, and the check
then failed on the halos and not on the depth.

Utilization on the final placement
----------------------------------

Since release 1.2 the floorplan check takes a ``--final`` flag. With it, each level's utilization
must lie at or above its target (52.0% in the partition, 50.0% at the top) and at most 2 points
above it; without it, on a global placement, where repair has not yet added its cells, the figure
is printed and not judged. CI first ran the check on the partition's global placement without the
flag, so it no longer held utilization; it now runs it with ``--final`` on the partition's
``3_place.odb``, which CI builds anyway for the early sign-off. The partition's height must be a whole number of
rows, and at the top no row may lie in the halo row beside either row of partitions, which counts
as halo in the free area. ``make signoff`` runs it on each level's ``3_place.odb`` as the own check
``check-floorplan-final``.

The written facts stand for the 735-row top round 264-row partitions, and the check fails as it
should on each of them:

.. list-table::
   :header-rows: 1

   * - case
     - failure shown
   * - ``partition_halos_shared`` (cell area 508,150 um2)
     - utilization 51.95% below its target of 52.0%; a sum of halos would read 52.28%
   * - ``partition_rows_short`` (533,100 um2)
     - utilization 54.50% over 54.0%
   * - ``top_halos_shared`` (450,000 um2)
     - utilization 49.23% below its target of 50.0%; a sum of halos would read 51.85%
   * - ``top_rows_short`` (476,000 um2)
     - more than 2.0 points above its target
   * - ``partition_off_rows``
     - partition not a whole number of 3.78 um rows
   * - ``top_halo_row_placed``
     - 1 rows in the halo row from y 997.92 to 1001.70 um

``test-check-floorplan-final`` takes the partition's facts from its placed database and scales the
cell area by 0.9 and 1.1, and the check fails below and above the band. The database case
``cells_removed.tcl`` first read the partition's global placement with ``--final``, which lies
below the target when whole, so it showed nothing. It now reads ``3_place.odb``, which must pass
unedited (53.27% on the partition trial of commit 64ec9d6), and fails at 47.94% once a tenth of the
cell area is removed.

``chain_cut.tcl`` now follows ``scan_in[0]`` through the port buffer that the partition inserts at
global placement before it cuts the chain.

Unchecked
---------

The check does not judge the spine's width at the top of the band against the clock root buffers,
the channels' supply straps, or the partitions' pin order along their edges.
