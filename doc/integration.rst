Honiton-DMSC integration
========================

``dmsc_top`` is placed in the camera SoC as one hard block.
It holds four copies of the hardened partition ``dmsc_part``, eight line-buffer macros and the top's own logic, and runs on two clocks, ``clk`` and ``reg_clk``, which in test also shift the scan chains.
The ports and registers are described in *Honiton-DMSC interface*, and the function in *Honiton-DMSC specification*.

The partition is signed off: ``signoff_part_11`` on ``dmsc_part_route_7``, in the clean-checkout run of release 1.1 (commit 40f441b), ends in SIGNOFF PASS, as ``signoff_part_7`` and ``signoff_part_10`` did on the same database.
The top is not.
Its release database is ``dmsc_top_route_11`` (commit 40f441b), and its sign-off ``signoff_top_11`` passes every check but the die area goal, on which it is open (see *Open items*).
Route 10 kept route 9's floorplan, pins, macros and clock structure, and changed the edge rails of the power grid, the antenna repair and a few clock nets; route 11 is route 10 with one net rerouted and one diode added after the ECO.
Figures that name ``dmsc_top_route_9`` or ``signoff_top_9`` are route 9's and were not measured again, except where this note gives a later figure beside them.
Every figure below names the run that made it, and a figure of the top is not a signed-off figure.

Outline
-------

The die is a horizontal band between two rows of partitions.
The centre of the band is free of macros and holds the top's logic and the clock roots.
The eight line buffers stand in pairs towards the band's ends, in two back-to-back rows, and a logic channel runs along each row between its pin edge and the partitions.
A plain channel between the two partitions of each row carries supply straps and port buffers only.

.. list-table:: Outline of ``dmsc_top_route_9`` (flow of d47aeea)
   :header-rows: 1

   * - item
     - value
   * - die
     - 4080.48 x 2797.20 um (11,413,919 um2), origin at the south-west corner, aspect 1.46
   * - rows and sites
     - 740 rows of 3.78 um, sites of 0.48 um
   * - partition
     - 2020.32 x 1011.10 um, four copies
   * - plain channels
     - x 2020.32 to 2060.16 um (39.84 um), y 0 to 1011.10 and 1786.10 to 2797.20 um
   * - band
     - y 1011.10 to 1786.10 um (775.00 um)
   * - line-buffer rows
     - south row y 1060.84 to 1397.30 um, north row y 1407.30 to 1743.76 um, 10 um seam between them
   * - line-buffer pairs
     - west x 10.00 to 1588.96 um, east x 2491.52 to 4070.48 um
   * - centre free of macros
     - x 1598.96 to 2481.52 um (882.56 um between the halos)
   * - logic channels
     - south 10 rows, y 1013.04 to 1050.84 um, north 8 rows, y 1753.92 to 1784.16 um
   * - utilization
     - 50.6% of the free area at placement (own floorplan check)

Pins
~~~~

.. list-table:: Pins of ``dmsc_top_route_9``
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place (um)
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - north
     - Metal2
     - x 2046.24 (``clk``), 2040.48 (``rst_n``), 2040.96 (``reg_clk``), 2040.00 (``reg_rst_n``)
   * - ``csr_*`` (75 pins)
     - north
     - Metal2, and Metal4 for ``csr_we`` and 25 bits of ``csr_wdata``
     - x 2021.76 to 2058.72
   * - ``s_axis_*`` (20 pins)
     - west
     - Metal5
     - y 1398.18 to 1406.58, along the seam
   * - ``m_axis_tdata[0]`` to ``[127]``
     - east
     - Metal5
     - y 1739.64 down to 1414.98, over the north row
   * - ``m_axis_tdata[128]`` to ``[255]``
     - east
     - Metal5
     - y 1393.14 down to 1068.48, over the south row
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser``, ``m_axis_tlast``
     - east
     - Metal5
     - y 1399.02 to 1405.74, along the seam
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (42 pins)
     - south
     - Metal2
     - x 2021.76 to 2058.72
   * - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - both ends of every strap (see *Power*)

Signal pins are 0.20 x 0.72 um on Metal2 and Metal4 and 0.72 x 0.20 um on Metal5, centred on the top's tracks.
The pixel pins lie on Metal5 between the line buffers' Metal5 straps, and each has a buffer fixed at the edge of the centre level with it, about 1.6 mm inside the die.

Partitions and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has its pin edge on the band and its signal pins at the end nearest the die's vertical centre line.

.. list-table:: Macros of ``dmsc_top_route_9``
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_part0``
     - R0
     - 0, 1786.10 (north-west)
   * - ``u_part1``
     - MY
     - 2060.16, 1786.10 (north-east)
   * - ``u_part2``
     - MX
     - 0, 0 (south-west)
   * - ``u_part3``
     - R180
     - 2060.16, 0 (south-east)
   * - ``u_linebuf/g_guide[0]``, ``g_raw[0]``, ``g_raw[1]``, ``g_guide[1]``
     - R0
     - x 10.00, 804.48, 2491.52 and 3286.00, y 1060.84
   * - ``u_linebuf/g_guide[2]`` to ``g_guide[5]``
     - MX
     - x 10.00, 804.48, 2491.52 and 3286.00, y 1407.30

Each line buffer is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` of 784.48 x 336.46 um, and each partition holds two ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` banks along its outer edge.

Keep-outs and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every line buffer keeps a 10 um halo, drawn as a hard placement blockage, and every partition bank keeps one inside the partition.
* The plain channels are hard blockages during global placement and exclusive regions afterwards, which hold only the port buffers that the flow fixes there.
* The pins of the north and south edges keep 0.5 um clear of the core grid's TopMetal1 straps, whose via stacks reach the edge rows.
* The flow defines no keep-out outside the die.

.. list-table:: Layers by level
   :header-rows: 1

   * - level
     - signal
     - clock
     - supply
   * - ``dmsc_part``
     - Metal2 to Metal5
     - Metal3 to Metal5
     - Metal1 rails, Metal5 over the banks, TopMetal1 straps (its supply pins)
   * - ``dmsc_top``
     - Metal2 to TopMetal1
     - Metal3 to TopMetal1
     - Metal1 rails, Metal5 over the line buffers, TopMetal1 over the band and the plain channels, TopMetal2 straps (its supply pins)

The block leaves no signal layer free above it.
In ``dmsc_top_route_9`` the top's signal wire is 0.58 m on Metal2, 1.16 m on Metal3, 0.36 m on Metal4, 0.80 m on Metal5 and 0.03 m on TopMetal1, counted from its DEF, and none on TopMetal2.
TopMetal2 carries only the supply straps, 10 um wide with gaps of 15 um between neighbours.
The partition's abstract obstructs Metal1 to TopMetal1 over its core.
The top's abstract in the hand-off of release 1.1 obstructs every layer from Metal1 to TopMetal2 over the whole block, so it leaves the TopMetal2 gaps closed to the chip's router.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - root
   * - ``clk``
     - 11.428 ns (87.5 MHz), uncertainty 0.34 ns setup and 0.05 ns hold
     - 40 ns from the tester, 1.0 ns and 0.05 ns
     - port buffer at the north end of the centre, with a branch of its own to the four partitions' clock pins
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``, 1.0 ns and 0.05 ns
     - 40 ns, unrelated to ``clk``
     - port buffer at the north end of the centre

In shift mode ``scan_en`` opens every clock gate, so the same trees clock the chains.

The flow's own clock report reads every register clock pin of the final tree with extracted wires, at the late arrival with the 5% derate.
It counts the registers on paths from or to the top's ports as port registers and holds each within 0.5 ns of its own clock's mean.
On route 11 it passes and writes ``6_final.clock.txt``.

.. list-table:: Own clock report of ``dmsc_top_route_11`` (final tree, clean-checkout run of 40f441b)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion (ns)
     - spread (ns)
     - port registers
     - worst port register from the mean (ns)
     - worst slew (ps)
   * - ``clk``
     - slow
     - 4,527
     - 3.679
     - 0.730
     - 91
     - 0.164
     - 153
   * - ``clk``
     - typical
     - 4,527
     - 2.395
     - 0.546
     - 91
     - 0.090
     - 110
   * - ``clk``
     - fast
     - 4,527
     - 1.681
     - 0.415
     - 91
     - 0.062
     - 98
   * - ``reg_clk``
     - slow
     - 693
     - 1.919
     - 0.339
     - 353
     - 0.203
     - 94
   * - ``reg_clk``
     - typical
     - 693
     - 1.246
     - 0.217
     - 353
     - 0.130
     - 65
   * - ``reg_clk``
     - fast
     - 693
     - 0.865
     - 0.153
     - 353
     - 0.091
     - 47

The worst slew at typical, 110 ps, is under the 150 ps limit; the slow and fast figures are read against no limit.
The partitions' clock pins arrive at 1.497 to 1.511 ns at the slow corner, and with the partition's own insertion of 2.210 ns they capture at 3.707 to 3.721 ns, against the ``clk`` register mean of 3.679 ns.
The partition's own report on ``dmsc_part_route_7`` passes with a mean of 2.210, 1.458 and 1.030 ns at the slow, typical and fast corners, a spread of 0.469 ns and its 227 port registers within 0.171 ns of the mean at the slow corner (worst slew 115 ps at typical).

Sign-off takes each register's arrival midway between early and late and counts the port registers in its own way.
Its mean arrival is the reference of every port budget.

.. list-table:: Clocks at ``signoff_top_11`` (both modes)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - port registers
     - worst port register from the mean (ns)
     - limit (ns), functional and shift
   * - ``clk``
     - slow
     - 3.533
     - 862
     - 0.153
     - 0.5, 1.2
   * - ``clk``
     - typical
     - 2.253
     - 862
     - 0.089
     - 0.5, 1.2
   * - ``clk``
     - fast
     - 1.546
     - 862
     - 0.068
     - 0.5, 1.2
   * - ``reg_clk``
     - slow
     - 1.866
     - 349
     - 0.198
     - 1.2, 1.2
   * - ``reg_clk``
     - typical
     - 1.171
     - 349
     - 0.122
     - 1.2, 1.2
   * - ``reg_clk``
     - fast
     - 0.784
     - 349
     - 0.082
     - 1.2, 1.2

The clock slew check of ``signoff_top_11`` passes, worst 109.68 ps at typical on ``u_linebuf/odd_word[43]_reg/CLK``, 0 of 5,220 pins over.

Port budgets
------------

Every budget counts from the block's mean clock arrival at its registers (previous table), not from the clock port.
A neighbour whose registers see the same edge at that time may spend the input budget on its clock-to-output and the wire, and gets the output budget for the wire and its setup.
A neighbour clocked earlier or later than the block's mean must count the difference against the budget.
Both modes assume an ``sg13g2_buf_4`` driving every input and 10 fF on every output, with a fanout limit of 8, and the flow puts a buffer on every switching port.
The minimum delays are 0 ns, so a neighbour's data must not change before the block's mean edge plus the block's hold time.
The budgets of the pixel and register ports are the specification's.
The scan ports' functional budget of 4.0 ns is the project's own entry, since the specification leaves them to the design.

.. list-table:: Port budgets and slack at ``signoff_top_9``
   :header-rows: 1

   * - ports
     - clock
     - max, functional (ns)
     - max, shift (ns)
     - worst setup slack, functional, slow (ns)
     - worst hold slack, functional, fast (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``clk``
     - 4.6
     - 5.7
     - +2.507
     - +0.226
   * - ``s_axis_tready``
     - ``clk``
     - 4.6
     - 5.7
     - +5.080
     - +0.403
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 5.7
     - 5.7
     - +1.723
     - +0.296
   * - ``m_axis_tready``
     - ``clk``
     - 5.7
     - 5.7
     - +2.853
     - at least +0.173
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +15.257
     - +0.093
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +19.592
     - +0.232
   * - ``scan_in`` (chain 19 on ``reg_clk``, the others on ``clk``)
     - ``clk``, ``reg_clk``
     - 4.0
     - 10.0
     - +4.925
     - +0.106
   * - ``scan_out`` (likewise)
     - ``clk``, ``reg_clk``
     - 4.0
     - 10.0
     - +4.146
     - +0.449

The slacks are the worst of the paths that sign-off lists from or to each group, one path for each endpoint.
No path in either mode misses, since sign-off's worst is +1.723 ns for setup and +0.050 ns for hold.
No listed hold path starts at ``m_axis_tready``, so its row gives the worst hold slack of the four skid-buffer registers that it reaches.
In shift mode the scan ports read +26.837 ns (``scan_in``) and +26.058 ns (``scan_out``) of setup at the slow corner.
The port slacks are timed with the partitions' Liberty views, and the flat check across the hierarchy has not been run on route 9.

``test_mode`` and ``scan_en`` are constant in each mode.
In the functional mode ``rst_n`` and ``reg_rst_n`` reach only their synchronizers and are bounded to one ``clk`` period with no hold check.
In shift mode they reach the registers past the bypassed synchronizers and are bounded to 40 ns.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage synchronizer in their own clock.
The register side also synchronizes ``rst_n`` to ``reg_clk``, so that it can see the core in reset.
In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset alone
     - core on ``clk``
     - register domain on ``reg_clk``
     - ports
   * - ``rst_n``
     - pipeline, input FIFO and skid buffer emptied, sequencer idle, pending and active sets at their defaults, STATUS cleared
     - register set kept, any transfer dropped, the last applied set sent again after the release if one was applied since the last register reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, so a beat offered and not yet taken is lost
   * - ``reg_rst_n``
     - sets and STATUS kept, pixels keep flowing
     - register set at its defaults, no replay pending, a transfer in flight either completes or is not captured
     - ``csr_ack`` low until the release, pixel ports unaffected

At power-up both resets are asserted together, and both clocks must run for a release to take effect.
The RTL does not depend on the order of the releases, but every bench run releases ``reg_rst_n`` first.

.. list-table:: First access after a release
   :header-rows: 1

   * - after
     - first access
   * - ``rst_n``
     - A sample may be offered at once. ``s_axis_tready`` rises at the earliest after the third rising edge of ``clk`` that follows the release (two synchronizer stages and the ready register).
   * - ``rst_n``
     - The core runs on the defaults (2048 x 1088, gains 1.0, enable 1) until the replay of the last applied set has arrived. Software reads BUSY until it is 0 before the first frame, or that frame runs on the defaults and the applied set takes effect after it.
   * - ``reg_rst_n``
     - A request may be held across the release. It starts at the earliest at the third rising edge of ``reg_clk`` and is acknowledged at the next. Reads of APPLY and STATUS in the first two cycles return BUSY 1 and STATUS 0, and with the core out of reset APPLY and STATUS writes started then wait until those two cycles have passed.
   * - ``reg_rst_n`` then ``rst_n``
     - The core keeps its defaults until the next APPLY.

*Honiton-DMSC interface* gives the outcome where a reset meets a transfer or an access, and the bench run that covers each case.

Power
-----

The block has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``.
Its supply pins are the ends of 55 ``VDD`` and 56 ``VSS`` straps on TopMetal2, each 10 um wide and running the whole width of the die.
The ``VSS`` straps are centred at y = 20 + 50k um (k = 0 to 55) and the ``VDD`` straps at y = 45 + 50k um (k = 0 to 54), on ``dmsc_top_route_9``.

Below them the top's grid has Metal1 rails on every row, vertical TopMetal1 straps (5 um wide, a ``VDD`` and a ``VSS`` strap every 50 um) over the band and the plain channels, and Metal5 straps over the line buffers' Metal4 supply pins.
The top's TopMetal2 straps cross each partition's TopMetal1 straps, which are the partition's supply pins.

The chip's grid must join both ends of every TopMetal2 strap, at x 5.00 um on the west edge and x 4075.48 um on the east edge.
Sign-off's drop analysis holds the supply ideal at exactly those points, 110 for ``VDD`` and 112 for ``VSS``, so a chip grid that feeds fewer of them needs its own analysis.
The Metal1 rails of the band's rows also reach both edges, and the analysis assumes no supply through them.

The specification gives the partition 1% and the top 2% of static drop, so a cell inside a partition sees at most 3% on each rail below the voltage at the strap ends.
The chip's own drop up to the strap ends comes on top of that.

.. list-table:: Static drop
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run, commit
   * - ``dmsc_part``
     - 1%
     - passes; 0.035% (0.42 mV) in ``signoff_part_6n``
     - passes; 0.023% (0.28 mV) in ``signoff_part_6n``
     - ``signoff_part_7`` on ``dmsc_part_route_7``, 3a88305; ``signoff_part_6n`` on ``dmsc_part_route_6``, 812fd8b, whose grid and placement route 7 keeps
   * - ``dmsc_top``
     - 2%
     - 0.140% (1.68 mV, at ``clkbuf_0_pipe_clk``)
     - 3.636% (43.6 mV, at ``u_linebuf/guide_wdata[134]_reg``, 79.6, 1783.9 um), fails
     - ``signoff_top_9`` on ``dmsc_top_route_9``, d47aeea

.. list-table:: Power
   :header-rows: 1

   * - case
     - power
     - corner and activity
     - run, commit
   * - whole block, full load
     - 190.4 mW, of which 161.3 mW in macros (the line buffers, and the four partitions at 38.31 mW each from their own run) and 29.1 mW in the top's cells (12.8 mW clock, 9.6 mW sequential, 6.8 mW combinational)
     - typical (1.2 V, 25 C), functional mode, bench run ``workload`` at 87.5 MHz with a sample on every clock, no glitch power
     - ``signoff_top_9`` on ``dmsc_top_route_9``, d47aeea
   * - one partition, full load
     - 38.31 mW
     - the same
     - ``signoff_part_7`` on ``dmsc_part_route_7``, 3a88305
   * - standard cells of the whole block, idle against full load (estimate)
     - 2.07 mW against 95.11 mW (2.18%, target 15%)
     - typical, placement parasitics, the ``workload`` run's windows of 2,000 clocks without pixels and of its second frame
     - own check at 450e26e on the placed databases of ``dmsc_part_route_6`` and ``dmsc_top_route_3``

The partitions' share of the full-load figure is their own run's figure and is not annotated from the top's activity.
The own check in the clean-checkout run of release 1.1 (commit 40f441b) on the routed databases (``dmsc_part_route_7`` and ``dmsc_top_route_11``), with the extracted typical parasitics of ``signoff_part_11`` and ``signoff_top_11`` and the ``workload`` run's activity, reads 5.76 mW idle against 166.08 mW at full load for the standard cells, 3.47%, as at release 1.0; the row above is the last figure on placed databases. ``signoff_top_11`` reads 190.5 mW for the whole block at full load.
Idle power with the macros has not been measured.

Test
----

Scan is full, and each chain is in one clock domain.
In shift mode ``test_mode`` and ``scan_en`` are high, the reset synchronizers are bypassed, every clock gate is open and the SRAM wrappers hold the memory enables low.
The chains are stitched in location order after global placement, and none ends on a synchronizer's first stage.
The top's chains run branch by branch of their clock tree, with a lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) at each change of branch.

.. list-table:: Scan chains of ``dmsc_top_route_9``
   :header-rows: 1

   * - chains
     - through
     - clock
     - flops in each
     - lockup latches
   * - 0 to 15
     - chain i runs through ``u_part(i/4)``'s chain i mod 4
     - ``clk``
     - 894, 895, 894 and 895 in each partition
     - none
   * - 16, 17, 18
     - the top's ``clk`` flops
     - ``clk``
     - 1,493, 1,494 and 1,494
     - 22, 2 and 22
   * - 19
     - the top's ``reg_clk`` flops
     - ``reg_clk``
     - 673
     - 20

The lengths were counted by tracing the final netlists of ``dmsc_top_route_9`` and ``dmsc_part_route_7`` from each ``scan_in`` to its ``scan_out``, and the scan check on the routed netlists of ``dmsc_top_route_11`` shifts the same lengths.
The project's scan check, which shifts a pattern through every chain in simulation, passes all 20 chains on the routed netlists of ``dmsc_top_route_11`` and ``dmsc_part_route_7`` in the clean-checkout run of release 1.1.

The tester runs both clocks at 40 ns, applies ``scan_in`` and strobes ``scan_out`` 10 ns from the edge.
In ``signoff_top_9`` the shift mode meets setup (worst +15.257 ns at the slow corner, on a register-port path) and hold (worst +0.053 ns at the fast corner), and its scan ports meet both (hold +0.106 ns on ``scan_in`` and +0.449 ns on ``scan_out`` at the fast corner).
Only the functional and shift modes are constrained, so capture with ``test_mode`` high and ``scan_en`` low has no timing of its own.

Flow results
------------

Two own checks judge the flow rather than the block.
Both run on the partition, at the slow corner and with the functional constraints, against the slow extraction of its sign-off.

* Correlation ranks the 200 worst functional setup paths on the routed partition with sign-off's extracted parasitics, finds the same start and end points again on the flow's placement estimate (the per-layer R and C of the technology set-up), and compares each path's delay from the launching clock pin or input port to the endpoint. A path whose delays differ by more than 5% of the extracted one fails. In the functional mode the check switches off the scan-data checks and sets the paths to ``scan_out`` aside.
* Stage margin takes every endpoint that met the clock tree stage's setup margin of 0.1 ns on the placement estimate, and fails if any of them misses setup on the extracted wires, or if more than 1% of them are missing from that report.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - run, commit
   * - correlation, 200 worst setup paths
     - every path within 5%
     - 48 of 200 over 5%, largest 32.79% (0.207 ns estimated against 0.308 ns extracted at ``out_guide_q[15]_reg/D``), mean 3.18%
     - own check in the clean-checkout run of 40f441b on ``dmsc_part_route_7``, against ``signoff_part_11``
   * - stage margin against sign-off
     - no endpoint lost
     - partition 0 of 7,579 (worst 0.270 ns at sign-off), top 0 of 13,733 (worst 1.440 ns)
     - own check in the clean-checkout run of 40f441b on ``dmsc_part_route_7`` and ``dmsc_top_route_11``, against ``signoff_part_11`` and ``signoff_top_11``

The 128 SRAM read paths among the 200 agree whatever the wire model, and the misses are broadcast inputs and ``px_data`` paths along the pin edge, where port diodes away from their buffers and scan branches on weak output registers add load that the estimate cannot see.
No per-layer R and C fitted on one level passes on the other, so the technology set-up was not changed.
On route 6 the same check read 39 of 200 paths over 5%; route 7's ECO changed the paths that it reads.
The partition trial ``dmsc_part_route_8`` put each port diode beside the cell that it guards and stitched the scan chains in 25 um columns, which brought the check to 32 of 200 paths over 5% (largest 21.70%, mean 1.86%); it is not in release 1.1.

Hand-off views
--------------

``make handoff`` checks that each level's ``6_final.odb`` and ``6_final.gds`` are the files that its sign-off run read, and then writes the views of both levels into ``build/handoff/<level>/`` with a manifest that names each view's source and the sign-off verdict of its level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - made by
   * - layout
     - ``<level>.gds``
     - none
     - the fill stage's DEF streamed by ``flow/common/gds.py`` with the kit's cell and SRAM layouts and the partition's GDS
   * - abstract
     - ``<level>.lef``
     - none
     - ``flow/common/views.tcl`` in its slow session
   * - timing models
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
     - ``flow/common/handoff_views.tcl``, one session a corner, on the sign-off run's SPEF of that corner and the SDC without its driving cell
   * - netlist
     - ``<level>.v``
     - none
     - the fill stage
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - one extraction a corner
     - the sign-off run, whose ``*C_UNIT`` carries its scaling of the extracted capacitance (1.12 PF slow, 1 PF typical, 0.88 PF fast)
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - functional, shift
     - copies of ``constraints/``; they source ``/opt/signoff/sdc.tcl`` for the mean clock arrival

The views of release 1.1 were written by ``make handoff`` at commit 83b6929 in the clone of the clean-checkout run, from ``dmsc_part_route_7`` and ``dmsc_top_route_11`` and their sign-off runs ``signoff_part_11`` (PASS) and ``signoff_top_11`` (OPEN on the die area goal), as the manifest names them.

The timing models in the build folder, which the top's flow and sign-off read for the partition, are characterized on the flow's nominal extraction, and the hand-off's models differ from them by sign-off's scaling of the capacitance.

Open items
----------

These are the rows of the project's pending list at release 1.1, each unmet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - what is open
   * - top die area
     - 11,413,919 um2 (4080.48 x 2797.20 um, 740 rows) against the specification's goal of at most 11,400,000 um2, 0.12% over. The 739-row outline that the goal allows did not route globally in ten attempts. It is the only item on which ``signoff_top_11`` is open.
   * - correlation
     - 48 of 200 partition paths over 5% (see *Flow results*).

Route 10 closed the static drop (``VSS`` 1.227% and ``VDD`` 0.139%), the clock pin slew at typical (109.7 ps worst), the clock fanout and the capacitance pin (596.2 fF of 600 fF, the narrowest margin of the electrical checks).
Route 11's mend stage closed the last router short and the last antenna net, so routing, LVS and the antenna check pass in ``signoff_top_11``.

Some points are open outside that list.

* The stricter copy of the kit's antenna deck, which counts a driver joined only through a higher metal as absent, reports 25 markers under ``Ant.b`` on the GDS of ``dmsc_top_route_11``: five gate polygons inside ``u_part0`` and ``u_part2``, each on Metal3 to TopMetal2, with ratios of 0.11 and 0.18 in the report's own fields. Sign-off's antenna check passes on both levels, and these markers were not traced to their nets.
* Several figures in this note (outline, pins, macros, wire use by layer and port budgets) were measured on ``dmsc_top_route_9``. Routes 10 and 11 keep its floorplan, pins, macros and clock structure, and those figures were not measured again.
