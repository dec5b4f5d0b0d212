dmsc_part: route 7, ECO on changed nets with sign-off's capacitance
=====================================================================

Route 7 is route 6's database up to detailed routing, rebuilt at 8 threads to the same figures,
with the ECO stage of this commit run at 6 threads (``make THREADS=6 backend-dmsc_part``). Only the
ECO stage and the views after it differ.

Change
------

The ECO no longer destroys every signal wire and routes the partition afresh. It keeps every routed
wire whose net it leaves as it was, its cells, pins and places compared before and after, and routes
only the others: first the nets of the clock buffers that it adds, then, after setup and hold
repair, the nets of the delay cells. The router's stop on reading back a routed database
(DRT-1010) came from the ECO's own extraction, which rewrites every wire; each wire is copied aside
before the extraction and put back after it (record ``dmsc_top_eco_trial``).

Repair now times each corner with the capacitance that sign-off uses: the nominal extraction is
written once and read into the slow corner with ``*C_UNIT`` scaled by 1.12 and into the fast
corner scaled by 0.88, which is how sign-off's own SPEF files differ.

.. code-block:: text

   worst slack max 0.28
   worst slack min -0.02
   eco: buf_16 on clknet_4_14_0_slot_clk\[3\] for 7 of 7 loads, worst slew 0.186 ns
   eco: buf_16 on clknet_4_15_0_slot_clk\[3\] for 6 of 7 loads, worst slew 0.188 ns
   eco: routed wires of 31691 nets kept, 4 nets to route
   eco: router markers after the clock buffers 0
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 48 cells added, 46 cells new or changed
   eco: routed wires of 31486 nets kept, 91 nets to route
   stage 5_4_eco: ... setup_wns_ns 0.274 ... hold_wns_ns 0.032 ... cells 32035 ... router_markers 0 antenna_nets 0

With nominal capacitance route 6's ECO read hold at +0.028 ns before repair and inserted no delay
cell for hold; with the fast corner's 0.88 it reads -0.02 ns on 49 endpoints and mends them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 6 (``signoff_part_6f``)
     - route 7 (``signoff_part_7``)
   * - ECO stage time
     - full reroute
     - 8.5 min (15:17 to 15:25 at 6 threads)
   * - nets routed by the ECO
     - every signal net
     - 4, then 91
   * - router markers after the ECO
     - 0
     - 0
   * - sign-off setup WNS (ns)
     - +0.413
     - +0.326
   * - sign-off hold WNS (ns)
     - +0.033
     - +0.048
   * - cell area (um2)
     - 563,640
     - 563,800
   * - wire length (um)
     - 1,584,900
     - 1,585,100
   * - power (mW)
     - 38.307
     - 38.312

``signoff_part_7`` (``signoff run signoff/dmsc_part.toml -j 6``) ends in SIGNOFF PASS with 30
checks passed; its verdict lines are in ``signoff_dmsc_part.txt``. Setup at sign-off is 0.087 ns
lower than route 6's, where the full reroute had happened to shorten some paths; the 46 delay
cells of the fast corner's repair stand on hold paths.

The same ECO run again at 8 threads, the flow's default, wrote the same database, so its views and
GDS were not rebuilt.

Not run: a count of the clock wires left unchanged (the ECO's own log counts the nets kept).
