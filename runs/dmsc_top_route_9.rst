dmsc_top_route_9: the 740-row floorplan to GDS and sign-off
=============================================================

Route 9 is the top's back end on the floorplan of ``dmsc_top_place_5`` attempt 10 (740 rows, centre
free of macros, line buffers in pairs at the band's ends), built by ``make THREADS=8
backend-dmsc_top`` in ``build/dmsc_top`` with the flow of commit d47aeea and the partition views of
``dmsc_part_route_7``. It took 64 minutes from the floorplan to the GDS. Its ECO is the one of
commit 3a88305: it keeps every wire whose net it leaves unchanged and times repair with sign-off's
capacitance scaling per corner.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or markers
     - cells
   * - clock tree, estimated
     - +1.679
     - +0.035
     - not run
     - 20,291
   * - global route and repair
     - +1.453
     - +0.036
     - 0 overflow
     - 21,358
   * - antenna diodes on global routes (22 diodes, 0 nets left)
     - +1.453
     - +0.036
     - not run
     - 21,380
   * - detailed route, extracted (nominal)
     - +1.607
     - +0.020
     - 0 markers (20,846 at iteration 0, none after iteration 8), 50 antenna nets
     - 21,380
   * - ECO, extracted, capacitance x1.12 slow and x0.88 fast
     - +1.610
     - +0.017
     - 0 markers, 52 antenna nets
     - 21,520

The ECO's own lines:

.. code-block:: text

   worst slack max 1.39
   worst slack min -0.02
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 59 capacitance violations.
   [INFO RSZ-0038] Inserted 81 buffers in 84 nets.
   eco: buf_16 on pipe_clk for 2 of 2 loads, worst slew 0.264 ns      (one of 34 clock buffers)
   eco: routed wires of 20581 nets kept, 230 nets to route
   eco: router markers after the clock buffers 0
   worst slack min -0.43
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: routed wires of 20644 nets kept, 46 nets to route
   stage 5_4_eco: ... setup_wns_ns 1.610 ... hold_wns_ns 0.017 ... router_markers 0 antenna_nets 52

Once the 34 clock buffers were routed and extracted, hold read -0.43 ns on 24 endpoints, which
25 delay cells mended.

Sign-off
--------

``signoff_top_9`` (``signoff run signoff/dmsc_top.toml -j 6``, every check in one run, 26
minutes) ends in SIGNOFF FAIL with 21 checks passed. Its verdict lines are in
``signoff_dmsc_top.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top_8b`` (route 8b, 770 rows, first floorplan)
     - ``signoff_top_9``
   * - setup, slow corner
     - -0.465 ns (1 endpoint)
     - +1.723 ns
   * - hold, fast corner
     - -0.292 ns (50 endpoints)
     - +0.050 ns
   * - routing
     - 26 shorts, 6 spacing faults
     - clean
   * - DRC
     - 5 markers
     - clean
   * - LVS
     - 6 shorts
     - clean
   * - antenna
     - 99 nets
     - 52 nets
   * - clock pin slew at typical
     - 5 pins, worst 259.04 ps
     - 1 pin, 164.56 ps at ``u_linebuf/odd_word[64]_reg/CLK``
   * - slew and capacitance
     - 27 and 26 pins
     - 0 slew; 1 pin at 608.4 fF (``u_bcast/bc_last_tile_col[2]_reg/Q``); fanout 16 on ``eco_clock_3011538``
   * - static drop
     - VSS 1.737%
     - VSS 3.636% (43.6 mV at ``u_linebuf/guide_wdata[134]_reg``, (79.6, 1783.9) um), over the 2% limit
   * - power on the workload, typical
     - 198.4 mW
     - 190.4 mW
   * - die area
     - 11,876,645 um2
     - 11,413,919 um2 (goal at most 11,400,000)
   * - wire length
     - 3.80 m
     - 2.93 m

The slack, routing, DRC and LVS checks failed only on their pending rows, under which nothing
fails any more; those rows are removed. The record check failed on the figures of route 8b in
``signoff.csv``, which now hold route 9's.

The own clock report of the final tree (``make backend-dmsc_top``) puts every port register within
0.5 ns of its clock's mean and fails on the same clock pin (165 ps at typical).

Causes of what is left
----------------------

- Clock pin slew and fanout. The ECO gives a clock net with a sink over 150 ps at the slow corner a
  ``sg13g2_buf_16``; behind a weaker driver it put one buffer beside the driver for all loads. The
  leaf net of ``u_linebuf/odd_word[64]_reg`` has three loads near its driver at x 1356 to 1536 um
  and one at 2506 um, in front of the other raw buffer, so the buffer beside the driver left that
  pin at 165 ps; another clock net of 16 loads got one buffer for all 16. Commit 877d082 split
  such loads into groups along x (a new group past a 200 um gap, at most 8 loads), each with its
  own buffer beside the driver or at the group's centre. With it the partition's ECO, whose clock
  buffers both stand behind a ``sg13g2_buf_16`` and so take the unchanged branch, printed the same
  figures but wrote a different database (31,479 routed nets kept against 31,486), and its
  sign-off ``signoff_part_7b`` failed LVS and DRC on one item each: 83 Metal5 shapes of the
  database missing from the GDS, at (1032.96, 337.68) um and nearby. The cause has not been found.
  The change was taken out again; the ECO of commit 3a88305 rebuilt the partition
  to the very database that ``signoff_part_7`` signed off (same checksum). The top's rerun with the
  change was stopped in detailed routing. That the tree builder made such a leaf at all is not
  yet explained.
- Antennas. The top's routing stages repair no antennas on routed wires (``antenna_rounds 0``,
  set after route 6). A trial ECO on route 9's detailed route with one round of repair (a copy of
  the flow with ``antenna_rounds 1``, 6 threads) inserted 115 diodes, legalized them with no
  failure, and its router ended with 0 markers; the flow's own check then counted 7 nets, setup
  +1.613 ns and hold +0.014 ns. It was not signed off.
- Static drop on VSS. The worst cell sits in the top row of the north logic channel, whose upper
  rail is VSS at y 1784.16 um, 1.94 um below the north partitions. The power grid of the placed
  database gives that rail one via stack to TopMetal1 over its 4,080 um, against 81 on the VDD rail
  of the same row (y 1780.38 um): the core grid's TopMetal1 straps in the band end at y 1777.23 um
  (VSS) and 1781.01 um (VDD), 5 to 9 um short of the partitions, so the nearest rail gets no stack.
  The rail is fed along Metal1 from one end. A fix (short vertical straps joining each edge rail
  to the next rail of its net, or straps that reach it) has not been tried. The south channel's
  lowest rail, VSS at y 1013.04 um, 1.94 um above the south partitions, has the same single stack.
- Die area: 740 rows, one more than the goal allows (``dmsc_top_place_5``).

Not run on route 9: flat timing across the hierarchy, the correlation and stage margin checks on
the top, idle power, the scan shift check and the hand-off views.
