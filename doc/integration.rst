Honiton-DMSC integration
========================

``dmsc_top`` is placed in the camera SoC as one hard block.
It holds four copies of the hardened partition ``dmsc_part``, eight line-buffer macros and the top's own logic, and runs on two clocks, ``clk`` and ``reg_clk``, which in test also shift the scan chains.
The ports and registers are described in *Honiton-DMSC interface*, and the function in *Honiton-DMSC specification*.

The release 1.5 candidate was built by ``make signoff THREADS=8`` from a clean checkout of commit 7ab9be1: the partition ``dmsc_part_route_14`` and the top ``dmsc_top_route_16``.
It differs from release 1.4 only in the top's supply grid (see *Power*), since the RTL and the partition's inputs are unchanged, and the partition repeated its release 1.4 figures.
Inside ``make signoff`` both sign-off runs passed, the partition's (``signoff_part_17``, 30 checks passed) and the top's (``signoff_top_16``, 31 checks passed), each against the figures recorded for release 1.4.
Commit fe52565 adds the top's sign-off figures recorded from these databases.
On commit 77edc7e ``signoff run --release`` on the same databases ends in SIGNOFF PASS on both levels, but ``make handoff`` has not been run on them, so the delivered views are still those of release 1.4, whose top GDS breaks the kit's minimum-area rules M2.d and M3.d at the edge-rail via stacks.
At release 1.4 (commit 78f1039, release commit 5056a7f) both levels passed ``signoff run --release`` (``signoff_part_16`` on ``dmsc_part_route_13``, ``signoff_top_15`` on ``dmsc_top_route_15``), and so they did at release 1.3 (commit d921c38, release commit c3865de, ``signoff_part_15`` on ``dmsc_part_route_12``, ``signoff_top_14`` on ``dmsc_top_route_14``).
The outline, pins, macros, wire use, clocks, port budgets, supply straps, static drop, full-load power and scan chains below are measured on the release 1.5 runs.
The own checks of flat timing, idle power, correlation and stage margin in the clean-checkout run of 7ab9be1 are quoted where the text names that run, and the idle power, correlation and stage margin tables below still name the release 1.4 runs, whose figures the 7ab9be1 run repeated (idle 3.46% against 3.45%, the same four correlation paths, no endpoint lost), and the other figures name the earlier runs that made them.
Every figure below names the run that made it.

Outline
-------

The die is a horizontal band between two rows of partitions.
The centre of the band is free of macros and holds the top's logic and the clock roots.
The eight line buffers stand in pairs towards the band's ends, in two back-to-back rows, and a logic channel runs along each row between its pin edge and the partitions.
A plain channel between the two partitions of each row carries supply straps and port buffers only.
Both outlines are whole numbers of 3.78 um rows.
The band's row next to each row of partitions is left empty, with no cells and no rail, because a rail on the partition's edge would lie over its Metal2 pins and inside its Metal1 obstruction.

.. list-table:: Outline of ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1)
   :header-rows: 1

   * - item
     - value
   * - die and core
     - 4080.48 x 2778.30 um (11,336,798 um2), origin at the south-west corner, aspect 1.47, core equal to the die
   * - rows and sites
     - 735 rows of 3.78 um, sites of 0.48 um; rows stand on 733 of them, all but the two halo rows
   * - partition
     - 2020.32 x 997.92 um (264 rows), four copies
   * - plain channels
     - x 2020.32 to 2060.16 um (39.84 um), y 0 to 997.92 and 1780.38 to 2778.30 um
   * - band
     - y 997.92 to 1780.38 um (782.46 um, 207 rows)
   * - halo rows, empty
     - y 997.92 to 1001.70 um and 1776.60 to 1780.38 um, one row beside each row of partitions
   * - logic channels
     - south 10 rows, y 1001.70 to 1039.50 um, north 9 rows, y 1742.58 to 1776.60 um
   * - line-buffer rows
     - south row y 1049.50 to 1385.96 um, north row y 1395.96 to 1732.42 um, 10 um seam between them; with their 10 um halos they fill the 186 rows from y 1039.50 to 1742.58 um
   * - line-buffer pairs
     - west x 10.00 to 1588.96 um, east x 2491.52 to 4070.48 um
   * - centre free of macros
     - x 1598.96 to 2481.52 um (882.56 um between the halos)
   * - utilization
     - 50.5% of the free area on the final placement (cell area over the core less the partitions, the plain channels, the halo rows and the line buffers with their halos; own floorplan check, which passes)

Pins
~~~~

.. list-table:: Pins of ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1)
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
     - y 1386.84 to 1395.24, along the seam
   * - ``m_axis_tdata[0]`` to ``[127]``
     - east
     - Metal5
     - y 1728.30 down to 1403.64, over the north row
   * - ``m_axis_tdata[128]`` to ``[255]``
     - east
     - Metal5
     - y 1381.80 down to 1057.14, over the south row
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser``, ``m_axis_tlast``
     - east
     - Metal5
     - y 1387.68 to 1394.40, along the seam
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
In ``dmsc_part_route_14`` the 201 signal pins are on Metal2, 4 tracks (1.92 um) apart, and spread over the whole pin window at the south edge of the R0 copy (x 1616.54 to 2000.54 um, lower pin edges).

.. list-table:: Macros of ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1)
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_part0``
     - R0
     - 0, 1780.38 (north-west)
   * - ``u_part1``
     - MY
     - 2060.16, 1780.38 (north-east)
   * - ``u_part2``
     - MX
     - 0, 0 (south-west)
   * - ``u_part3``
     - R180
     - 2060.16, 0 (south-east)
   * - ``u_linebuf/g_guide[0]``, ``g_raw[0]``, ``g_raw[1]``, ``g_guide[1]``
     - R0
     - x 10.00, 804.48, 2491.52 and 3286.00, y 1049.50
   * - ``u_linebuf/g_guide[2]`` to ``g_guide[5]``
     - MX
     - x 10.00, 804.48, 2491.52 and 3286.00, y 1395.96

Each line buffer is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` of 784.48 x 336.46 um, and each partition holds two ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` banks along its outer edge.

Keep-outs and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every line buffer keeps a 10 um halo, drawn as a hard placement blockage, and every partition bank keeps one inside the partition.
* The plain channels are hard blockages during global placement and exclusive regions afterwards, which hold only the port buffers that the flow fixes there.
* The band's two halo rows, next to the partitions, carry no placement row, so neither cells nor rails are placed there.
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
     - Metal1 rails, short Metal4 straps at the band's and the halos' edges, Metal5 over the line buffers, TopMetal1 over the band and the plain channels, TopMetal2 straps (its supply pins)

The block leaves no signal layer free above it.
In ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1) the top's signal wire, clock nets included, is 0.58 m on Metal2, 1.11 m on Metal3, 0.34 m on Metal4, 0.77 m on Metal5 and 0.04 m on TopMetal1, counted from the NETS section of its final DEF, and none on Metal1 or TopMetal2.
TopMetal2 carries only the supply straps, 10 um wide with gaps of 15 um between neighbours.
The partition's abstract obstructs Metal1 to TopMetal1 over its core.
The top's abstract in the hand-off of release 1.4 obstructs every layer from Metal1 to TopMetal2 over the whole block, so it leaves the TopMetal2 gaps closed to the chip's router.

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

Either clock may run slower than rated, in any ratio to the other.
In shift mode ``scan_en`` opens every clock gate, so the same trees clock the chains.

The flow's own clock report reads every register clock pin of the final tree with extracted wires, at the late arrival with the 5% derate.
It counts the registers on paths from or to the top's ports as port registers and holds each within 0.5 ns of its own clock's mean.
On ``dmsc_top_route_16`` it passes and writes ``6_final.clock.txt``.

.. list-table:: Own clock report of ``dmsc_top_route_16`` (final tree, clean-checkout run of 7ab9be1)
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
     - 3.519
     - 0.561
     - 90
     - 0.094
     - 115
   * - ``clk``
     - typical
     - 4,527
     - 2.294
     - 0.392
     - 90
     - 0.060
     - 94
   * - ``clk``
     - fast
     - 4,527
     - 1.604
     - 0.281
     - 90
     - 0.041
     - 84
   * - ``reg_clk``
     - slow
     - 699
     - 1.694
     - 0.398
     - 355
     - 0.254
     - 64
   * - ``reg_clk``
     - typical
     - 699
     - 1.101
     - 0.249
     - 355
     - 0.161
     - 43
   * - ``reg_clk``
     - fast
     - 699
     - 0.757
     - 0.174
     - 355
     - 0.114
     - 33

The worst slew at typical, 94 ps, is under the 150 ps limit; the slow and fast figures are read against no limit.
The partitions' clock pins arrive at 1.305 to 1.316 ns at the slow corner, and with the partition's own insertion of 2.284 ns they capture at 3.589 to 3.600 ns, against the ``clk`` register mean of 3.519 ns.
The partition's own report on ``dmsc_part_route_14`` passes with a mean of 2.284, 1.504 and 1.061 ns at the slow, typical and fast corners, a spread of 0.443 ns and its 227 port registers within 0.153 ns of the mean at the slow corner (worst slew 91 ps at typical).

Sign-off takes each register's arrival midway between early and late and counts the port registers in its own way.
Its mean arrival is the reference of every port budget.

.. list-table:: Clocks at ``signoff_top_16`` (both modes, clean-checkout run of 7ab9be1)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - port registers
     - worst port register from the mean (ns)
     - limit (ns), functional and shift
   * - ``clk``
     - slow
     - 3.383
     - 862
     - 0.136
     - 0.5, 1.2
   * - ``clk``
     - typical
     - 2.156
     - 862
     - 0.086
     - 0.5, 1.2
   * - ``clk``
     - fast
     - 1.475
     - 862
     - 0.069
     - 0.5, 1.2
   * - ``reg_clk``
     - slow
     - 1.635
     - 351
     - 0.246
     - 1.2, 1.2
   * - ``reg_clk``
     - typical
     - 1.031
     - 351
     - 0.154
     - 1.2, 1.2
   * - ``reg_clk``
     - fast
     - 0.688
     - 351
     - 0.107
     - 1.2, 1.2

The clock slew check of ``signoff_top_16`` passes, worst 93.73 ps at typical on ``u_linebuf/odd_word[34]_reg/CLK``, 0 of 5,226 pins over.

Port budgets
------------

Every budget counts from the block's mean clock arrival at its registers (previous table), not from the clock port.
A neighbour whose registers see the same edge at that time may spend the input budget on its clock-to-output and the wire, and gets the output budget for the wire and its setup.
A neighbour clocked earlier or later than the block's mean must count the difference against the budget.
Both modes assume an ``sg13g2_buf_4`` driving every input and 10 fF on every output, with a fanout limit of 8, and the flow puts a buffer on every switching port.
The minimum delays are 0 ns, so a neighbour's data must not change before the block's mean edge plus the block's hold time.
The budgets of the pixel and register ports are the specification's.
The scan ports' functional budget of 4.0 ns is the project's own entry, since the specification leaves them to the design.

.. list-table:: Port budgets and slack at ``signoff_top_16`` (clean-checkout run of 7ab9be1)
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
     - +2.738
     - +0.259
   * - ``s_axis_tready``
     - ``clk``
     - 4.6
     - 5.7
     - +5.096
     - +0.433
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 5.7
     - 5.7
     - +1.608
     - +0.309
   * - ``m_axis_tready``
     - ``clk``
     - 5.7
     - 5.7
     - +3.163
     - +0.286
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +15.608
     - +0.082
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - 18.0
     - 18.0
     - +19.419
     - +0.292
   * - ``scan_in`` (chain 19 on ``reg_clk``, the others on ``clk``)
     - ``clk``, ``reg_clk``
     - 4.0
     - 10.0
     - +5.096
     - +0.157
   * - ``scan_out`` (likewise)
     - ``clk``, ``reg_clk``
     - 4.0
     - 10.0
     - +4.881
     - +0.433

The slacks are the worst of the paths that sign-off lists from or to each group, one path for each endpoint.
No path in either mode misses, since sign-off's worst is +1.608 ns for setup and +0.054 ns for hold.
In shift mode the scan ports read +27.008 ns (``scan_in``) and +26.793 ns (``scan_out``) of setup at the slow corner.
The port slacks are timed with the partitions' Liberty views.
The own flat check times the top with the partition's routed netlist in all four instances and the extracted slow and fast parasitics of both levels.
In the clean-checkout run of 7ab9be1 it passes on ``dmsc_top_route_16`` and ``dmsc_part_route_14``, with worst setup +0.917 ns in the functional and +15.390 ns in the shift mode at the slow corner, and worst hold +0.026 ns in both modes at the fast corner (+0.008 ns at release 1.4).

``test_mode`` and ``scan_en`` are constant in each mode.
In the functional mode ``rst_n`` and ``reg_rst_n`` reach only their synchronizers and are bounded to one ``clk`` period with no hold check.
In shift mode they reach the registers past the bypassed synchronizers and are bounded to 40 ns.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage synchronizer in their own clock.
The register side also takes ``rst_n`` through a reset synchronizer and a two-stage synchronizer of its own in ``reg_clk``, so it sees the core in reset from the second ``reg_clk`` edge after ``rst_n`` asserts until the fourth after its release.
In ``test_mode`` the reset synchronizers are bypassed.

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
     - The core runs on the defaults (2048 x 1088, gains 1.0, enable 1) until the replay of the last applied set has arrived. Software reads BUSY until it is 0 before the first frame, with its first read starting no earlier than the fourth rising edge of ``reg_clk`` after ``rst_n`` asserted, or that frame runs on the defaults and the applied set takes effect after it.
   * - ``reg_rst_n``
     - A request may be held across the release. It starts at the earliest at the third rising edge of ``reg_clk`` and is acknowledged at the next. Reads of APPLY and STATUS in the first two cycles return BUSY 1 and STATUS 0, and with the core seen out of reset APPLY and STATUS writes started then wait until those two cycles have passed.
   * - ``reg_rst_n`` then ``rst_n``
     - The core keeps its defaults until the next APPLY.

*Honiton-DMSC interface* gives the outcome where a reset meets a transfer or an access, and the bench run that covers each case.

Power
-----

The block has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``.
Its supply pins are the ends of 55 ``VDD`` and 56 ``VSS`` straps on TopMetal2, each 10 um wide and running the whole width of the die.
The ``VSS`` straps are centred at y = 20 + 50k um (k = 0 to 55) and the ``VDD`` straps at y = 45 + 50k um (k = 0 to 54) in ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1), so the highest strap, a ``VSS`` strap, ends 3.30 um below the die's north edge.

Below them the top's grid has Metal1 rails on every row but the two halo rows, vertical TopMetal1 straps (5 um wide, a ``VDD`` and a ``VSS`` strap every 50 um) over the band and the plain channels, and Metal5 straps over the line buffers' Metal4 supply pins.
Short Metal4 straps, one every 50 um between the TopMetal1 straps, join the band's two outermost rails over the whole width, and the channel rails at the edges of the line buffers' halos over each pair of buffers, to the next rail of their net.
Each strap ends on both rails in a Via1 to Via3 stack, whose Metal2 and Metal3 pads are drawn out to 0.70 x 0.21 um along the rail to meet the kit's minimum area (rules M2.d and M3.d).
In ``dmsc_top_route_16`` there are 290 such straps and 580 stacks.
The two rules are in the kit's extra deck, which the top's sign-off does not run, so the own check ``check-drc-extra`` runs that deck on the top's GDS.
On the GDS of ``dmsc_top_route_16`` it finds no marker in any of its 109 tiles (run by hand in two parts, record ``release_1_5.rst``), and it fails on the same GDS once one stack's two pads are taken away.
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
     - 0.025% (0.305 mV)
     - 0.035% (0.423 mV)
     - ``signoff_part_17`` on ``dmsc_part_route_14``, 7ab9be1
   * - ``dmsc_top``
     - 2%
     - 0.169% (2.03 mV, at ``delaybuf_27_clk``, 2623.4, 1039.0 um)
     - 0.144% (1.73 mV, at ``u_linebuf/delaybuf_35_clk``, 2047.9, 1036.1 um)
     - ``signoff_top_16`` on ``dmsc_top_route_16``, 7ab9be1

.. list-table:: Power
   :header-rows: 1

   * - case
     - power
     - corner and activity
     - run, commit
   * - whole block, full load
     - 191.7 mW, of which 163.1 mW in macros (the line buffers, and the four partitions at 38.78 mW each from their own run) and 28.6 mW in the top's cells (12.7 mW clock, 9.5 mW sequential, 6.4 mW combinational)
     - typical (1.2 V, 25 C), functional mode, bench run ``workload`` at 87.5 MHz with a sample on every clock, no glitch power
     - ``signoff_top_16`` on ``dmsc_top_route_16``, 7ab9be1
   * - one partition, full load
     - 38.78 mW
     - the same
     - ``signoff_part_17`` on ``dmsc_part_route_14``, 7ab9be1
   * - standard cells of the whole block, idle against full load
     - 5.77 mW against 167.19 mW (3.45%, target 15%)
     - typical, the extracted parasitics of ``signoff_part_16`` and ``signoff_top_15``, the ``workload`` run's windows of 2,000 clocks without pixels and of its second frame
     - own check in the clean-checkout run of 78f1039 on ``dmsc_part_route_13`` and ``dmsc_top_route_15``

The partitions' share of the full-load figure is their own run's figure and is not annotated from the top's activity.
Idle power with the macros has not been measured.
The idle check of the clean-checkout run of 7ab9be1 gives 3.46% (5.78 mW against 167.11 mW), and the table quotes release 1.4's run.

Test
----

Scan is full, and each chain is in one clock domain.
``test_mode`` is high only for scan test.
The function is not specified while it is high, and both resets are applied after scan test before the block is used.
The design's assertions are off while ``test_mode`` or ``scan_en`` is high and until the next core reset.
In shift mode ``test_mode`` and ``scan_en`` are high, the reset synchronizers are bypassed, every clock gate is open and the SRAM wrappers hold the memory enables low.
The chains are stitched in location order after global placement, and none ends on a synchronizer's first stage.
The top's chains run branch by branch of their clock tree, with a lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) at each change of branch.

.. list-table:: Scan chains of ``dmsc_top_route_16`` (clean-checkout run of 7ab9be1)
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
     - 679
     - 20

The lengths were counted by tracing the final netlists of ``dmsc_top_route_16`` and ``dmsc_part_route_14`` from each ``scan_in`` to its ``scan_out``.
Every scan flop of both levels lies on one of the chains.
The project's scan check, which shifts a pattern through every chain in simulation, passes all 20 chains with these lengths on the routed netlists of ``dmsc_top_route_16`` and ``dmsc_part_route_14`` in the clean-checkout run of 7ab9be1, and the partition's four chains on its own.

The tester runs both clocks at 40 ns, applies ``scan_in`` and strobes ``scan_out`` 10 ns from the edge.
In ``signoff_top_16`` the shift mode meets setup (worst +15.608 ns at the slow corner, on a register-port path) and hold (worst +0.062 ns at the fast corner), and its scan ports meet both (hold +0.157 ns on ``scan_in`` and +0.433 ns on ``scan_out`` at the fast corner).
Only the functional and shift modes are constrained, so capture with ``test_mode`` high and ``scan_en`` low has no timing of its own.

Flow results
------------

Two own checks judge the flow rather than the block.
Both run at the slow corner with the functional constraints, against the slow extraction of their level's sign-off: correlation on the partition, stage margin on both levels.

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
     - 4 of 200 over 5%, largest 6.25% (1.735 ns estimated against 1.633 ns extracted at ``g_slot[2].u_slot_gate/u_cell/GATE``), mean 0.64%
     - own check in the clean-checkout run of 78f1039 on ``dmsc_part_route_13``, against ``signoff_part_16``
   * - stage margin against sign-off
     - no endpoint lost
     - partition 0 of 7,579 (worst 0.450 ns at sign-off), top 0 of 13,744 (worst 1.990 ns)
     - own check in the clean-checkout run of 78f1039 on ``dmsc_part_route_13`` and ``dmsc_top_route_15``, against ``signoff_part_16`` and ``signoff_top_15``

The 128 SRAM read paths among the 200 agree whatever the wire model. Three misses run from ``rst_n`` over the repeaters of its net to a slot clock gate, with the estimate slower. With the port buffers and their diodes fixed beside the pins, the other input paths agree within 5% but for the fourth miss, the 0.16 ns path from ``bc_raw[10]`` to ``raw_q[10]_reg``, whose two delays are 9 ps apart.
No per-layer R and C fitted on one level passes on the other, so the technology set-up was not changed.
Neither check had ended in the clean-checkout run of 7ab9be1 when this note was written, so the table keeps the figures of release 1.4.
At release 1.1 the check read 48 of 200 paths over 5% on ``dmsc_part_route_7`` (record ``dmsc_part_correlation.rst``).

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
     - ``flow/handoff_sdc.py`` from ``constraints/``, with the clocks propagated; they source ``/opt/signoff/sdc.tcl`` for the mean clock arrival

The flow's own SDCs propagate the clocks only after its clock tree stage, so the delivered SDCs propagate them unconditionally, ahead of the port budgets, which then count from the routed tree's mean arrival (see *Port budgets*).
``make handoff`` stops if a fresh OpenSTA session that reads a delivered SDC with the delivered netlist leaves any clock ideal.

The views of release 1.4 were written by ``make handoff SIGNOFF_OUT=build/signoff_release`` at commit 5056a7f in a clone beside the clean-checkout run of 78f1039, from ``dmsc_part_route_13`` and ``dmsc_top_route_15`` and their release runs ``signoff_part_16`` and ``signoff_top_15``, both SIGNOFF PASS, as the manifest names them.

The timing models in the build folder, which the top's flow and sign-off read for the partition, are characterized on the flow's nominal extraction, and the hand-off's models differ from them by sign-off's scaling of the capacitance.

Open items
----------

This is the only row of the project's pending list at release 1.5, unchanged since release 1.4. It is one of the project's own checks, and the design is not signed off while it fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - what is open
   * - correlation
     - 4 of 200 partition paths over 5% between the placement estimate and extraction, three from ``rst_n`` to a slot clock gate (largest 6.25%) and one from ``bc_raw[10]``, on ``dmsc_part_route_13`` (commit 78f1039).

The top's die area, open at release 1.1 (11,413,919 um2 at 740 rows), has been met since release 1.4 and is 11,336,798 um2 at 735 rows in ``signoff_top_16``.

Some points are open outside that list.

* The stricter copy of the kit's antenna deck, which counts a driver joined only through a higher metal as absent, reports two gates on the top's GDS of ``dmsc_top_route_15``, at cumulative ratios of 200.9 and 204.1 against 200, within the 220 that may stand: one inside ``u_part2`` at (802.6, 372.0) um (204.1), and one in the top at (1150.0, 1002.6) um (200.9). Their nets were not traced. On release 1.2's GDS it reported the tied-low SRAM input ``u_bank/g_bank[0].u_sram/u_macro/A_BIST_ADDR[5]`` inside every partition at 202.7. Sign-off's antenna check passes on both levels in ``signoff_part_17`` and ``signoff_top_16``.
* The flow results and the hand-off views in this note are those named beside them.
