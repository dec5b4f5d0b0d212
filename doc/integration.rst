Honiton-DMSC integration
========================

``dmsc_top`` is placed in the camera SoC as one hard block.
It holds four copies of the hardened partition ``dmsc_part``, eight line-buffer macros and the top's own logic, and runs on two clocks, ``clk`` and ``reg_clk``, which in test also shift the scan chains.

The partition is signed off (``signoff_part_6f`` and ``signoff_part_6n`` on ``dmsc_part_route_6``, flow of commit 812fd8b, both SIGNOFF PASS).
The top is not.
Its current database is ``dmsc_top_route_8b`` (flow of commit a771c15), and its sign-off run ``signoff_top_8b`` ends in SIGNOFF OPEN.
Every figure of the top below is from that current database and is not a signed-off figure.
The top's abstract and timing views have not been written from it yet, and ``make handoff`` writes them from whatever database is current.
The ports and registers are described in *Honiton-DMSC interface*, and the function in *Honiton-DMSC specification*.

Outline
-------

The die is a horizontal band between two rows of partitions.
The band holds the eight line buffers in two back-to-back rows of four, a logic channel along each row facing the partitions' pin edges, and a vertical spine at its centre with the clock roots and the broadcast launch registers.
A plain channel between the two partitions of each row carries supply straps, repeaters and the ports of the north and south edges.

The top's floorplan is being redesigned, so the outline below will change.
The specification caps the die area at 11,400,000 square um, and route 8b's die of 11,876,645 square um misses that goal.
The redesign keeps the width of 4080.48 um and brings the height down to at most 739 rows (2793.42 um).
It leaves a centre about 880 um wide free of macros under the partitions' pin windows, moves the line buffers in pairs towards the band's ends, and puts the pixel input on Metal5 at the west edge and the pixel output on Metal5 at the east edge.
The table below is the one to update when the redesigned top is routed.

.. list-table:: Outline of ``dmsc_top_route_8b`` (flow of a771c15, current database)
   :header-rows: 1

   * - figure
     - value
   * - die
     - 4080.48 x 2910.60 um (11.877 square mm), origin at the south-west corner
   * - rows and sites
     - 770 rows of 3.78 um, sites of 0.48 um
   * - aspect
     - 1.40
   * - partition
     - 2020.32 x 1011.10 um, four copies
   * - plain channels
     - x 2020.32 to 2060.16 um (39.84 um), y 0 to 1011.10 and 1899.50 to 2910.60 um
   * - band
     - y 1011.10 to 1899.50 um (888.40 um)
   * - line-buffer rows
     - x 421.28 to 3659.20 um, south row y 1113.84 to 1450.30 um, north row y 1460.30 to 1796.76 um
   * - logic channels
     - y 1011.10 to 1103.84 and 1806.76 to 1899.50 um (92.74 um each)
   * - spine
     - x 2010.24 to 2070.24 um, between the halos of the second and third line buffers
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - north edge, Metal2, pin centres x 2040.00 to 2046.24 um (``clk`` at 2046.24 um)
   * - ``csr_*`` (75 pins)
     - north edge, x 2021.76 to 2058.72 um, Metal2, and Metal4 for ``csr_we`` and 25 bits of ``csr_wdata``
   * - ``s_axis_*`` (20 pins)
     - west edge, Metal3, pin centres y 1451.52 to 1459.50 um
   * - ``m_axis_*`` (260 pins)
     - east edge, Metal3, spread evenly over y 1032.78 to 1877.82 um (about 3.26 um apart), bits 0 to 127 in the north half and the handshake in the middle
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south edge, Metal2, pin centres x 2021.76 to 2058.72 um
   * - signal pin size
     - 0.20 x 0.72 um on Metal2 and Metal4, 0.72 x 0.20 um on Metal3, centred on the top's tracks
   * - ``VDD``, ``VSS``
     - TopMetal2 straps across the whole width (see *Power*)

Partitions and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has its pin edge on the band and its signal pins at the end nearest the die's vertical centre line.
Together their pin windows span about x 1616 to 2464 um.

.. list-table:: Macros of ``dmsc_top_route_8b`` (flow of a771c15)
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_part0``
     - R0
     - 0, 1899.50 (north-west)
   * - ``u_part1``
     - MY
     - 2060.16, 1899.50 (north-east)
   * - ``u_part2``
     - MX
     - 0, 0 (south-west)
   * - ``u_part3``
     - R180
     - 2060.16, 0 (south-east)
   * - ``u_linebuf/g_raw[0]``, ``g_guide[0]`` to ``g_guide[2]``
     - R0
     - x 421.28, 1215.76, 2080.24 and 2874.72, y 1113.84
   * - ``u_linebuf/g_raw[1]``, ``g_guide[3]`` to ``g_guide[5]``
     - MX
     - x 421.28, 1215.76, 2080.24 and 2874.72, y 1460.30

Each line buffer is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` of 784.48 x 336.46 um, and each partition holds two ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` banks along its outer edge.

Keep-outs
~~~~~~~~~

* Every line buffer and partition bank keeps a 10 um halo free of cells. At the top the halos are hard placement blockages.
* The plain channels are hard blockages during global placement and exclusive regions afterwards, which hold only the repeaters that the flow fixes there.
* The pins of the north and south edges keep 0.5 um clear of the core grid's TopMetal1 straps, whose via stacks reach the edge rows.
* During the ECO the router is barred from Metal4 over the line buffers, apart from a strip along their pin edges, because it shorted their supply stripes in routes 6 and 7.

The flow defines no keep-out outside the die.

Routing layers
~~~~~~~~~~~~~~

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
     - Metal1 rails, Metal5 over the line buffers, TopMetal1 over the band, TopMetal2 straps (its supply pins)

The block leaves no layer free.
In route 8b the top's signal wire is 0.65 m on Metal2, 1.45 m on Metal3, 0.45 m on Metal4, 1.10 m on Metal5, 0.15 m on TopMetal1 and none on TopMetal2 (``signoff_top_8b``).
TopMetal2 carries only the block's own straps, which leave gaps of 15 um between them.
The partition's abstract obstructs Metal1 to TopMetal1 over its core area, and the top's abstract has not been written yet.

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
     - port buffer at the north end of the spine, with a branch of its own to the four partitions' clock pins
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``, 1.0 ns and 0.05 ns
     - 40 ns, unrelated to ``clk``
     - port buffer at the north end of the spine

In shift mode ``scan_en`` opens every clock gate, so the same trees clock the chains.
The table gives the insertion delay from each clock port to the block's registers, with extracted wires, from the project's own clock report of ``dmsc_top_route_8b`` (flow of a771c15).
The report fails, so it stands in ``6_final.clock.log`` beside the database and not in ``6_final.clock.txt``.
The port-register columns come from the same report's pin tables and cover the registers on paths from or to the top's ports.

.. list-table:: Clock tree of ``dmsc_top_route_8b`` (current database)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion (ns)
     - spread (ns)
     - port registers (ns)
     - worst port register from the mean (ns)
     - worst slew (ps)
   * - ``clk``
     - slow
     - 3,802
     - 4.236
     - 2.095
     - 3.810 to 5.577
     - +1.341
     - 290
   * - ``clk``
     - typical
     - 3,802
     - 2.823
     - 1.578
     - 2.482 to 3.900
     - +1.077
     - 265
   * - ``clk``
     - fast
     - 3,802
     - 2.022
     - 1.291
     - 1.755 to 2.953
     - +0.930
     - 253
   * - ``reg_clk``
     - slow
     - 673
     - 2.569
     - 0.364
     - 2.489 to 2.731
     - 0.162
     - 139
   * - ``reg_clk``
     - typical
     - 673
     - 1.693
     - 0.236
     - 1.634 to 1.810
     - 0.117
     - 118
   * - ``reg_clk``
     - fast
     - 673
     - 1.198
     - 0.168
     - 1.149 to 1.287
     - 0.089
     - 107

The late port register of ``clk`` is the first stage of the core reset synchronizer (``u_core_reset/first_stage_reg``), the endpoint of ``rst_n``.
Without the synchronizer's two registers the ``clk`` port registers lie at 3.810 to 4.717 ns (slow), 2.482 to 3.204 ns (typical) and 1.755 to 2.355 ns (fast).
Sign-off counts the port registers in its own way and passes them: ``clk`` within 0.499 ns of its mean at the slow corner (limit 0.5 ns) and ``reg_clk`` within 0.170 ns (``signoff_top_8b``).

Sign-off's mean arrival is the reference of every port budget.
In ``signoff_top_8b`` it is 4.121, 2.659 and 1.839 ns for ``clk`` and 2.506, 1.594 and 1.083 ns for ``reg_clk`` at the slow, typical and fast corners, the same in both modes.

The partitions sit on their own branch.
Their clock pins arrive at 1.535 to 1.611 ns at the slow corner, and with the partition's own insertion of 2.202 ns they capture at 3.737 to 3.813 ns.
The partition's own report (``dmsc_part_route_6``, flow of 812fd8b) passes, with a mean of 2.202, 1.453 and 1.028 ns at the three corners, a spread of 0.472 ns and its port registers within 0.179 ns of the mean at the slow corner.

Port budgets
------------

Every budget counts from the block's own mean clock arrival at its registers, not from the clock port.
A neighbour whose registers see the same edge at that time may spend the input budget on its clock-to-output and the wire, and gets the output budget for the wire and its setup.
A neighbour clocked earlier or later than the block's mean must count the difference against the budget.
Both constraint modes assume an ``sg13g2_buf_4`` driving every input and 10 fF on every output, and the flow puts a buffer on every switching port.
The budgets of the pixel and register ports are the specification's.
The minimum delays are 0 ns, so a neighbour's data must not change before the block's mean edge plus its hold time.

.. list-table:: Port budgets and slack at ``signoff_top_8b`` (current database, functional mode)
   :header-rows: 1

   * - ports
     - clock
     - max, functional (ns)
     - max, shift (ns)
     - worst setup slack, slow (ns)
     - worst hold slack, fast (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``clk``
     - 4.6
     - 5.7
     - +3.023
     - +0.112
   * - ``s_axis_tready``
     - ``clk``
     - 4.6
     - 5.7
     - +5.322
     - +0.295
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 5.7
     - 5.7
     - +0.632
     - +0.266
   * - ``m_axis_tready``
     - ``clk``
     - 5.7
     - 5.7
     - +3.539
     - -0.031
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +11.756
     - +0.093
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +19.114
     - +0.271
   * - ``scan_in``, ``scan_out`` (chain 19 on ``reg_clk``, the others on ``clk``)
     - ``clk``, ``reg_clk``
     - 4.0
     - 10.0
     - +3.727 in, +3.961 out
     - +0.163 in, +0.302 out

The scan ports' functional budget of 4.0 ns is the project's own entry, since the specification leaves them to the design.
``test_mode`` and ``scan_en`` are constant in each mode.
In the functional mode ``rst_n`` and ``reg_rst_n`` reach only their synchronizers and are bounded to one ``clk`` period with no hold check.
In shift they reach the registers past the bypassed synchronizers and are bounded to 40 ns.

``m_axis_tready`` misses hold by 0.031 ns at the fast corner (into ``u_merge/read_pointer[1]_reg``), one of the 50 hold endpoints that keep ``signoff_top_8b`` open.
Until that is mended, the chip must not change ``m_axis_tready`` until 0.031 ns after the block's mean edge at the fast corner.
The port slacks are timed with the partitions' Liberty views, and the flat check across the hierarchy is among the open items.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage synchronizer in their own clock.
The register side also synchronizes ``rst_n`` to ``reg_clk`` so that it can see the core in reset.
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

At power-up both resets are asserted together, and both clocks must run before either is released.
The RTL does not depend on the order of the releases, but every bench run releases ``reg_rst_n`` first and no run releases ``rst_n`` first.
The first access after each release is as follows.

* After ``rst_n``, a sample may be offered at once.
  ``s_axis_tready`` rises at the earliest after the third rising edge of ``clk`` that follows the release (two synchronizer stages and the ready register).
* After ``rst_n``, the core runs on the defaults (2048 x 1088, gains 1.0, enable 1) until the replay of the last applied set has arrived.
  Software reads BUSY until it is 0 before the first frame, or that frame runs on the defaults and the applied set takes effect after it.
* After ``reg_rst_n``, a request may be held across the release.
  It starts at the earliest at the third rising edge of ``reg_clk`` and is acknowledged at the next (``reset_reg`` allows 6 cycles).
  A read of APPLY or STATUS that starts in the first two cycles of the register domain returns BUSY 1 and STATUS 0 whatever their state, and an APPLY started then is held until those two cycles have passed.
* After a register reset followed by a core reset the core keeps its defaults until the next APPLY.

The bench runs ``reset_core``, ``reset_reg`` and ``powerup`` cover these cases, except where *Honiton-DMSC interface* says that no run covers them.

Power
-----

The block has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``.
Its supply pins are 58 ``VDD`` and 58 ``VSS`` straps on TopMetal2, each 10 um wide and running the whole width of the die.
The ``VSS`` straps are centred at y = 20 + 50k um and the ``VDD`` straps at y = 45 + 50k um, for k = 0 to 57.

Below them the top's grid has Metal1 rails on every row, TopMetal1 straps over the band (5 um wide, 50 um pitch), and Metal5 straps over the line buffers' Metal4 supply pins.
The top's TopMetal2 straps cross each partition's TopMetal1 straps, which are the partition's supply pins.

The chip's grid must join both ends of every TopMetal2 strap, at the west and east edges.
Sign-off's drop analysis holds the supply ideal at exactly those 116 points a net (x 5.00 and 4075.48 um), so a grid that feeds fewer of them needs its own analysis.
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
     - 0.035% (0.42 mV)
     - 0.023% (0.28 mV)
     - ``signoff_part_6n`` on ``dmsc_part_route_6``, 812fd8b
   * - ``dmsc_top``
     - 2%
     - 0.174% (2.09 mV)
     - 1.737% (20.8 mV, at ``boundary_diode_389``, 2756.88, 1103.76 um)
     - ``signoff_top_8b`` on ``dmsc_top_route_8b``, a771c15 (current database)

.. list-table:: Power
   :header-rows: 1

   * - case
     - power
     - corner and activity
     - run, commit
   * - whole block, full load
     - 198.4 mW, of which 161.6 mW in macros (line buffers, and the four partitions at 38.31 mW each from their own run) and 36.8 mW in the top's cells (19.6 mW clock, 9.2 mW sequential, 8.0 mW combinational)
     - typical (1.2 V, 25 C), functional mode, bench run ``workload`` at 87.5 MHz with a sample on every clock, no glitch power
     - ``signoff_top_8b`` on ``dmsc_top_route_8b``, a771c15 (current database)
   * - one partition, full load
     - 38.3 mW
     - the same
     - ``signoff_part_6n`` on ``dmsc_part_route_6``, 812fd8b
   * - standard cells of the whole block, idle against full load (estimate)
     - 2.07 mW against 95.11 mW (2.18%)
     - typical, placement parasitics, the ``workload`` run's windows of 2,000 clocks without pixels and of its second frame
     - own check at 450e26e on the placed levels of ``dmsc_part_route_6`` and ``dmsc_top_route_3``

Idle power with the macros, and idle power on the routed databases, have not been measured.

Test
----

Scan is full, and each chain is in one clock domain.
In shift mode ``test_mode`` and ``scan_en`` are high, the reset synchronizers are bypassed, every clock gate is open and the SRAM wrappers hold the memory enables low.
The chains are stitched in location order after global placement, and none ends on a synchronizer's first stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - through
     - clock
     - registers in each
   * - 0 to 15
     - chain i runs through ``u_part(i/4)``'s chain i mod 4
     - ``clk``
     - 894 or 895 (894, 895, 894 and 895 in each partition)
   * - 16 to 18
     - the top's ``clk`` registers
     - ``clk``
     - 1,267, 1,267 and 1,268
   * - 19
     - the top's ``reg_clk`` registers
     - ``reg_clk``
     - 673

The lengths and the shift itself come from the project's scan check, which shifts a pattern through every chain of the placed netlist in simulation.
All 20 chains passed on the placed netlist of ``dmsc_top_route_7`` (flow of 29097c7 to 8b23012).
Routes 8 and 8b changed only the ECO, which touches no scan connection, and the check was not run on them.

The tester runs both clocks at 40 ns, applies ``scan_in`` and strobes ``scan_out`` 10 ns from the edge.
In ``signoff_top_8b`` the shift mode meets setup (``scan_in`` +25.639 ns, ``scan_out`` +25.873 ns at the slow corner) and the scan ports meet hold, but 44 internal endpoints miss hold at the fast corner (worst -0.292 ns), 19 at typical and 5 at the slow corner.
They are scan paths between registers on different branches of the ``clk`` tree, listed under the open items.
Only the functional and shift modes are constrained, so capture with ``test_mode`` high and ``scan_en`` low has no timing of its own.

Flow results
------------

Two own checks judge the flow rather than the block.
Both were run on the partition, at the slow corner and with the functional constraints.

* Correlation takes the 200 worst setup paths of ``clk`` on the routed partition with the flow's placement estimate (the per-layer R and C of the technology set-up), finds the same start and end points again with sign-off's extracted parasitics, and compares the data-path delays.
  A path whose delays differ by more than 5% of the extracted one fails.
* Stage margin takes every endpoint that met the clock tree stage's setup margin of 0.1 ns on the placement estimate, and fails if any of them misses setup at sign-off on the extracted wires, or if more than 1% of them are missing from the sign-off report.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - run, commit
   * - correlation, 200 worst setup paths
     - every path within 5%
     - 52 of 200 over 5%, largest 39.7% on a 0.58 ns scan-data path, mean 3.43%, mean signed error -1.9%, median 0.0%
     - ``dmsc_part_route_6``, flow of 812fd8b
   * - stage margin against sign-off
     - no endpoint lost
     - 0 of 7,579
     - ``dmsc_part_route_6``, flow of 812fd8b

The paths that miss the correlation target are short port and scan paths of 0.2 to 0.8 ns whose detours the placement estimate cannot see.
The signed errors show no bias in the per-layer R and C, and the technology set-up was not changed.
Neither check has been run on the top.

Open items
----------

These are the rows of the project's pending list, each unmet today.
The top's rows are from ``signoff_top_8b`` on ``dmsc_top_route_8b`` (flow of a771c15) unless they name another run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - what is open
   * - top routing
     - 26 shorts and 6 spacing faults on Metal2 to Metal5 and Via4 (``signoff_top_8b``), at the south end of the spine and along the pin edge of the north guide buffer ``g_guide[4]``. They are on the line buffers' write data and address nets, whose repair buffers sit along Steiner lines over the line buffers, so each net crosses the band twice.
   * - top antennas
     - 99 nets break an antenna rule (worst ratio 583.84 on Metal4). The top repairs no antennas on routed wires, since that repair's legalization stopped route 6.
   * - top DRC
     - 5 markers of the kit's main rules (M2.b twice, M4.b twice, M4.e once) at the places of the routing shorts.
   * - top LVS
     - 6 shorts of ``VDD`` and ``VSS`` with signal nets at the same places. The other 10 LVS items pass.
   * - top timing
     - Setup misses by 0.465 ns at the slow corner on one path inside the sequencer (``u_seq/in_frame_reg`` to ``u_seq/s_axis_tready_reg``). Hold misses by 0.292 ns at the fast corner on 50 endpoints (44 in shift), by 0.142 ns at typical (20) and by 0.037 ns at the slow corner (5), mostly scan paths between clock branches that the ECO's full reroute moved apart. ``m_axis_tready``'s input path is among them (see *Port budgets*).
   * - top clocks
     - Five clock pins are over the 150 ps slew limit at typical, worst 259.04 ps at ``u_gain/product_carry[22]_reg``. The port registers pass.
   * - top electrical rules
     - 27 pins over their slew limit at the slow corner, the line buffers' data and address pins, worst 1.302 ns against 0.595 ns. 26 pins over their capacitance limit, worst ``u_cfg_cdc/active[40]_reg/Q`` at 879.1 fF against 600 fF.
   * - correlation
     - 52 of 200 paths over 5% on the partition (see *Flow results*).
   * - flat timing
     - Timed flat across the hierarchy (``signoff_top_8b`` with ``signoff_part_6n``), setup misses by 0.634 ns at the slow corner in the functional mode, and hold by 0.350 ns at the fast corner and 0.156 ns at the slow corner in both modes.
   * - top die area
     - 11,876,645 square um (4080.48 x 2910.60 um) in ``dmsc_top_route_8b`` against the specification's goal of at most 11,400,000, because the band is 888.4 um deep for routing. The redesigned floorplan is being built to the goal's outline.
   * - top utilization
     - 33.9% of the free area at placement (``dmsc_top_route_3``) against the 50% target, since the logic channels were deepened to 92.7 um for routing.

Three more points are open outside that list.
The strict copy of the kit's antenna deck found 1,597 Ant.b markers on route 7's GDS, whose ratios were not read, and it has not run on route 8 or 8b.
The outline's aspect of 1.40 is at the edge of the floorplan check and does not meet the review's aim of 3:2.
The project's clock report fails on the core reset synchronizer and on clock pin slew (see *Clocks*).
