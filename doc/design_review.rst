Honiton-DMSC design review
==========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it.
Each finding below was fixed in the plan, and the fix is part of *Honiton-DMSC specification*.
The last column names the bench run (``dmsc_tb`` with ``+test=NAME``), the RTL assertion or the CI check that covers the case.
A run or check marked *planned* does not exist yet.

Findings R15 to R17 come from a second reading of the plan and the requirements, R18 to R20 from working the top's floorplan at its 50% utilization target through its channels and its utilization measure, and R21 to R23 from taking both outlines to whole rows after release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With no pixels arriving, software writes the gains and applies, then a frame starts. The core side of the configuration transfer sat behind the pipeline's clock gate and saw no edges, so the engine either hung with ``s_axis_tready`` low or ran the first pixels on the old gains and size.
     - serious
     - The core side of the transfer, the pending and active sets and the ``clk`` reset synchronizer run on the ungated clock. The pending set becomes active in one clock while no frame is in progress.
     - ``config_idle``: idle for over 1,000 clocks, write and read back every register, apply, send a frame, check pixel (0, 0), the gain of every band and the frame size.
   * - R2
     - Loading the set at frame start tied the pixel path to the register domain. ``reg_rst_n`` held across a frame start kept ``s_axis_tready`` low for the whole reset, and a 1 to 2 clock ``rst_n`` pulse while ``ack`` was high, followed by ``tuser`` in the first clock after release, completed a transfer at once with a stale set and left a false ``ack``.
     - serious
     - The transfer runs on apply, not at frame start, with a four-phase handshake in which each side starts only when it sees the other's signal low. Either reset drops a partial transfer. The register side sees any core reset pulse through its own reset synchronizer of ``rst_n`` and replays the last applied set. A frame start never waits.
     - ``reset_core`` and ``reset_reg``: each reset alone in mid-traffic, inside the transfer window and held across a frame start, with an access in the first cycle after release.
   * - R3
     - A band of 770 um held two 336.46 um line-buffer rows, two 40 um channels and halos needing 793 um, which left 28 um of placeable depth per channel for the output registers, tie cells, hold cells and the output bus. 40 um channels beside stacked SRAMs are known to fail global route.
     - serious
     - A band of 800 um derived from the macro heights, channels of at least 45 um placeable depth, plain channels left out of the utilization measure. Channels of 49 um still overflowed in global routing, so the band is now 888.40 um with 92.7 um channels, and the guide lanes are selected beside the line buffers (``dmsc_top_route_2``).
     - CI floorplan check of channel depth, halos and utilization. The top's global route is not yet clean: a trial of ``dmsc_top_route_2`` left 410 overflow (open).
   * - R4
     - With NUM_DIVIDERS of 2 or 3, dividers taken in turn by tile column get a task every 8 or 12 clocks while a 16-clock quotient is still running. The lockstep pipeline cannot stall, so quotients are lost.
     - serious for N below 4
     - NUM_DIVIDERS is 4 (radix 2, 16 clocks), 2 (radix 4, 8 clocks) or 1 (pipelined), so each divider has 4 x NUM_DIVIDERS clocks.
     - RTL assertion that no divider is given a task while busy; the partition bench and the top's stream bench with the partitions on builds with NUM_DIVIDERS 1, 2 and 4, with a changed-RTL case of the pipelined divider that both must fail (``make test-dividers``, in CI).
   * - R5
     - A 16/16 split of the 32-bit coefficient entry clips d = I - a G (I = 50,000 with a = 0 gives +50,000, and I = 1,000, G = 40,000, a = 0.5 gives -19,000), so the output no longer equals the sample at its own site.
     - minor
     - a is unsigned Q2.11 (13 bits) and d is 19-bit signed.
     - Model check that the output at every site equals the gained sample; every bench run compares all pixels with the model.
   * - R6
     - The plan claimed that an output delay of 9 rows was the only one that works. Worked through the interpolation rules, D = 9 weights an entry in the row that overwrites it, and D = 8 meets both bounds, with the write in the row before the first weighted use and the overwrite in the row after the last.
     - minor
     - D = 8 with 10 padding rows. The zero-weight read in the row that writes the entry contributes nothing whatever the entry holds. The write lands in the line gap, before the next row starts.
     - RTL assertion that every weighted coefficient read finds the row it expects.
   * - R7
     - One fixed slot per line-buffer macro cannot carry the raw ring, where one macro takes two row reads and the incoming row's write in each group of 4 clocks.
     - minor
     - A slot per access, with the write of row r after the read of row r - 4 at the same word.
     - RTL assertion on that order; every bench run crosses the ring wrap and is compared with the model.
   * - R8
     - Guide rows 0 and 1 cannot weight every band equally, since the same-band row above the frame has not arrived. Filling from received rows gives some bands zero or double weight there.
     - minor
     - The edge rule is stated in the specification and matched bit for bit by the model. The top-edge bias is a known deviation.
     - Model comparison of every bench frame, with distinct band levels in the top rows.
   * - R9
     - Gains, lambda and size take several writes, and a frame start inside an update loaded a mixed set (gains 0 to 7 new, 8 to 15 old).
     - minor
     - Only a set committed by APPLY is transferred.
     - ``config_frame``: register writes across a frame start, the frame checked to run wholly on one set.
   * - R10
     - ``reg_rst_n`` asserted while ``ack`` is high and already sampled: the core captured the data bus while the reset was changing it, giving a torn set.
     - minor
     - ``reg_rst_n`` does not clear the transfer register, and the core captures only after it has synchronized ``req``.
     - ``reset_reg``: ``reg_rst_n`` inside the transfer window, the core keeps a complete set.
   * - R11
     - The band centre lies in macro halos, so neither the clock root nor the broadcast launch registers could be placed there. The nearest sites were 340 to 390 um off centre, with crossings over line buffers where no repeater fits.
     - minor
     - A spine of at least 60 um between the second and third line buffers of each row holds the clock root, the launch registers and the north-south wiring on Metal2 and Metal4.
     - Clock report of ``dmsc_top_route_3`` after the tree: the four partition clock pins within 3 ps, capture 19 ps after the launch registers' mean at the slow corner. Clock report of ``dmsc_top_route_6`` after the ECO: the four pins within 56 ps, the partitions capturing 0.31 to 0.36 ns before the mean of the top's ``clk`` registers at the slow corner. Its sign-off ``signoff_top_6`` misses hold at the fast corner on 21 endpoints (worst -0.164 ns); none of the 15 worst in its report ends on a partition pin, but with hold unmet the finding stays open. Clock report of ``dmsc_top_route_7`` after the ECO: the four pins within 44 ps, the partitions capturing 0.38 to 0.42 ns before the mean of the top's ``clk`` registers at the slow corner; its sign-off ``signoff_top_7`` misses hold at the fast corner on 25 endpoints (worst -0.090 ns), so the finding stays open. Route 3 also showed that nets crossing the band outside the spine detour round the line buffers once routed, and routes 6 and 7 left their last router markers where nets cross the band to a line buffer of the other row.
   * - R12
     - An outline of 3900 x 2770 um has an aspect of 1.41, not near 3:2, and the band fix made it worse.
     - minor
     - Partitions of about 2020 x 955 um and a die of about 4081 x 2710 um (1.51). The partitions became 1011.1 um tall and the band 888.40 um for routing, so the die is now 4080.48 x 2910.60 um (1.40) and this finding holds again (open).
     - CI floorplan check of the aspect ratio, which accepts 1.4 to 1.6.
   * - R13
     - A partition width of 1930 um is not a multiple of the 0.48 um track pitch, so the mirrored copies put their pin-edge pins off the top's tracks.
     - minor
     - Partition width a multiple of 0.48 um (2020.32 um).
     - CI floorplan check that every partition pin lies on a top routing track.
   * - R14
     - A line gap of 32 clocks was marginal. Partition 3's window at tile column 511 needs padded column 2051, and slot waits, sums, divide and coefficient write take 30 to 32 clocks.
     - minor
     - G = 64, derived in the specification from the worst partition and the divider latency.
     - RTL assertion that the last coefficient write of every line lands before the line's gap ends; the benches on builds with NUM_DIVIDERS 1, 2 and 4 (``make test-dividers``, in CI).
   * - R15
     - Set A is applied and, while its handshake is still running, software changes a gain and applies set B. If APPLY is a pulse, B is acknowledged on the port but never reaches the core, since a new request cannot start yet.
     - serious
     - An APPLY write is held (``csr_ack`` delayed) until the previous handshake is idle, then copied and sent. While the core is in reset it is acknowledged at once and sent as the replay. BUSY reads the transfer state.
     - ``config_frame``: two applies back to back, ``csr_ack`` of the second held, BUSY read, next frame on set B.
   * - R16
     - Software applies enable = 0 and the next frame start makes it active. With ``s_axis_tready`` low no frame start can ever be taken again, so a later set with enable = 1 never becomes active and the input hangs until a core reset.
     - serious
     - The pending set becomes active whenever no frame is in progress, not only on a frame's first sample. While disabled, ``s_axis_tready`` is low.
     - ``enable``: disable between frames, ``s_axis_tready`` low for over 1,000 clocks, re-enable, the next frame taken and correct.
   * - R17
     - The transfer register is not cleared by ``reg_rst_n`` and the register side replays its last set whenever the core leaves reset. At power-up both resets end before any apply, so the replay would send random gains and frame size over the core's defaults.
     - serious
     - A valid flag, cleared by ``reg_rst_n`` and set by APPLY, gates the replay. A core reset after a register reset leaves the defaults until the next apply.
     - ``powerup``: ``reg_rst_n`` then ``rst_n`` with no apply, the core runs on its defaults; gate simulation from random starts (sign-off) covers the random power-up state.
   * - R18
     - With the band shrunk to the outline of the 50% target and the line buffers still in the middle, about 293 nets pass one cut of the south channel at x = 2085 um, beside the second buffer and under the south-east partition's pin window. They are at least 119 of that partition's inputs, the south-west partition's 64 output bits bound east, the 78-net guide write bus and 32 read lanes. A 40 um channel offers about 236 Metal3 and Metal5 tracks there (124%). Metal5 over a buffer can be reached from the channel only through TopMetal1, and regions per channel or split rows remove crossings, not these nets.
     - serious
     - A centre free of macros, about 880 um wide under both pairs of pin windows, holds the top's logic, the launch registers, the merge and the clock root. The line buffers stand in pairs towards the band's ends, with the raw buffers next to the centre. Pixel input and output run on Metal5 over the buffers to pins on Metal5. Each channel then carries about 110 to 130 nets.
     - Global route of the new floorplan with the net count at each channel cut in its run record: ``dmsc_top_place_4`` and ``dmsc_top_place_5`` overflowed at 739 rows in ten attempts (best 31 gcells, in the 7-row north channel); at 740 rows (10 and 8 channel rows, flow of d47aeea) global route has no overflow, with 194 nets on 226 tracks at the south channel's busiest cut and 131 on 190 at the north one. The channels carry more than the 110 to 130 nets foreseen, since the count takes in each stretch's own wrapper nets. The 740-row die misses the die area goal by 0.12% (open in the pending list).
   * - R19
     - A 40 um channel holds 10 rows (37.8 um), so the fixed minimum of 45 um placeable depth fails on the new outline.
     - minor
     - The minimum depth follows from the channel's net count at its innermost cut, stated in the specification and applied by the floorplan check alike. The die is a whole number of rows.
     - CI floorplan check, seen to fail on a channel too shallow and on one too crowded for its nets (``top_channel_shallow``, ``top_channel_crowded``) and on a die off the rows (``top_die_off_rows``). On a placed top the check runs in ``make check-floorplan-top``, and its bad case ``band_channel_shallow.tcl`` in ``make test-flow-checks-top``.
   * - R20
     - The floorplan check subtracted each line buffer's halo on its own, so the 10 um seams and the 10 um gaps inside each pair of buffers counted twice (46,238 um2 on the placement of ``dmsc_top_route_8b``) and utilization read high. In the partition the banks' halos overlap and reach past the core (27,329 um2).
     - minor
     - Free area is the core less the macros, the union of their halos clipped to the core, and the plain channels. The goals are a die of 11,400,000 um2 for the top (at most 739 rows, 50.2% at a placed cell area of 451,200 um2) and 2,045,000 um2 for the partition, which as built fills 50.3% at global placement and 51.2% placed on this measure (``dmsc_part_route_6``).
     - CI floorplan check on the union, seen to fail on ``top_halos_shared`` and ``partition_halos_shared``, where a sum of halos would read 51.85% and 52.28%, at their targets (facts of the 735-row outline). The goal ``die_area_um2`` in sign-off.
   * - R21
     - With 264-row partitions and a 205-row band (733 rows), the band's outer rails lie exactly on the partitions' inner edges (VSS at y 997.92 um, VDD at 1772.82 um). The edge-rail straps put their Via1 to Via3 stacks on those rails, and the stacks' Metal2 pads reach 0.105 um into the partition, onto its Metal2 pins (six supply-to-signal shorts at LVS). The rail also lies inside the partition's Metal1 obstruction, so the grid generator cuts it back to the plain channel, as on one edge rail of ``dmsc_top_route_9``, which dropped 3.64%.
     - serious
     - The row on each side of the band next to the partitions stays empty, with no cells and no rail, as the partitions' halo, and the utilization measure counts it as halo. The band is 207 rows and the die 735 rows (4080.48 x 2778.30 um, 11,336,798 um2).
     - The floorplan removes the two halo rows, and the grid stage stops unless both edge rails run the full width of their rows (``check_edge_rails`` after ``check_power_grid``). The own floorplan check fails on a row in a halo row (``top_halo_row_placed``). Top LVS, routing and static drop per rail in ``signoff_top_13`` of the release 1.2 run.
   * - R22
     - The top's TopMetal2 straps are spaced from the die's south edge. On a lower die the northmost VSS strap no longer fits and is not built, while the sign-off configuration kept by hand still lists its supply sources, so the drop analysis feeds a strap that does not exist.
     - medium
     - The flow writes the supply sources from the final database before the top's sign-off (``make power-sources``, into ``signoff/dmsc_top.power.toml``, which the top's configuration includes).
     - The top's static drop check in ``signoff_top_13``, with the source count in the release 1.2 record.
   * - R23
     - The plan asked for the fewest rows that hold at least 52.0%. Utilization rises as rows are removed, so read literally that gives 237 rows (66.2%), and its remark that two rows fewer give 51.95% was one row more.
     - minor
     - The most rows that hold at least 52.0%, applied again on the final placement, where it can only lower the count. One row more than 264 gave 51.95% on release 1.1's placement.
     - Own floorplan check on the placement stage's database of each level in ``make signoff`` (``check-floorplan-final``), holding utilization at or above the target and at most 2 points above it, seen to fail on a tenth of the cell area taken away or added (``test-check-floorplan-final``) and on written facts (``partition_halos_shared``, ``partition_rows_short``, ``top_halos_shared``, ``top_rows_short``).

Budget notes that needed no change
----------------------------------

* The 2048-word read takes 8.99 to 9.29 ns at the slow corner and 9.76 ns derated, which leaves about 1 ns with a scan flop's setup and the uncertainty, so bank outputs go straight into registers.
* SRAM data, mask and address inputs need up to about 1 ns of hold, so hold repair puts delay cells on macro inputs.
* Idle power with the root gates closed was estimated near 1% of full load.
* The top's TopMetal2 straps fed at both ends were estimated to drop about 0.2%.
