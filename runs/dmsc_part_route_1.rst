dmsc_part: route 1, extraction rules and the root's drive
========================================================

The first pass through the back end ran from the clock tree to fill with the root gate fixed at
the clock pin. Its first detailed routing stopped at once, because the router no longer takes
layer arguments:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The route stage now takes its layers from ``set_routing_layers``, which the constraint reader
sets to Metal2 to Metal5 for signals. The rerun routed with no marker, and two faults showed in
the routed figures.

Extraction rules
----------------

With the kit's ``ihp-sg13g2.nom.magic.rules`` the routed partition read a setup WNS of -6.468 ns
and a TNS of -1,213.669 ns, against +0.228 ns at global route. The same nets read three times the
capacitance of the placement estimates and of the kit's ``IHP_rcx_patterns.rules``, which the
kit's LibreLane set-up names for the nominal corner:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - placement estimate (pF)
     - nom.magic.rules (pF)
     - IHP_rcx_patterns.rules (pF)
   * - ``u_interp/_06384_`` (``u_interp/_28336_/Y``)
     - 0.08
     - 0.27
     - 0.09
   * - ``gated_clk`` (root gate)
     - 0.16
     - 0.29
     - 0.16
   * - ``net8815`` (``place8815/X``)
     - 0.19
     - 0.42
     - 0.17
   * - ``u_interp/_05409_`` (``u_interp/_27338_/Y``)
     - 0.05
     - 0.19
     - 0.06

With the patterns rules the same database read +0.695 ns at the slow corner. The flow's routed
figures and views now take ``IHP_rcx_patterns.rules`` at every corner.

The root's drive
----------------

The tree builder left the run from the root gate to the register tree's root buffer
``clkbuf_regs_0_clk``, 1.1 mm away in the middle of the partition, on the gate's own output:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        2  0.158  0.997  0.834  0.849 ^ u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
        1  0.018  0.072  0.422  1.271 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

``sg13g2_slgcp_1`` is the only size of the gate, and its 1.0 ns slew at the slow corner set the
pace of everything below. The tree also put a trunk buffer every 100 um, 13 to 14 levels in all.
The clock plan now inserts a ``sg13g2_buf_16`` beside the gate after the tree is built, so that
both branches, the registers' and the banks' delay chain, gain the same delay, and the trunks take a
buffer every 200 um.

.. list-table::
   :header-rows: 1

   * - figure, clock tree stage
     - route 1
     - route 2
   * - slew at the gate's output, slow (ns)
     - 0.997
     - 0.143
   * - tree depth (buffers)
     - 13 to 14
     - 9 to 10
   * - mean register clock arrival, slow / typ / fast (ns)
     - 2.918 / 1.878 / 1.279
     - 1.893 / 1.244 / 0.876
   * - register arrival spread, slow (ns)
     - 0.160
     - 0.156
   * - setup WNS, slow (ns)
     - +0.511
     - +0.538
   * - setup WNS at global route (ns)
     - +0.228
     - +0.459
   * - cell area (um2)
     - 630,410
     - 628,278

The worst path at global route in route 1 was ``advance`` into the root gate's enable. Its budget
counts from the registers' mean clock arrival while the gate itself is clocked first, so every
nanosecond of insertion delay came off it.

Route 1's other figures are in the table of the back-end runs. Its filled database was streamed
once and its fast view written once, to try the GDS and view steps; it was not signed off, since
route 2 replaced it.
