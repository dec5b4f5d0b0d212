dmsc_part: clock tree 1, root gate moved
========================================

The first clock tree of the placed partition met setup and hold, but the tree builder had moved
the root clock gate ``u_clock_gate/u_cell`` away from the clock pin:

.. code-block:: text

   3_place  u_clock_gate/u_cell  1784160 3780     PLACED
   4_cts    u_clock_gate/u_cell  1055040 378000   PLACED

   Net clk
    Wire capacitance: 0.19
    Load pins
     u_clock_gate/u_cell/CLK input (sg13g2_slgcp_1) 0.00-0.01 (1057, 380)

Diagnosis
---------

The tree builder places a clock gate in the middle of the sinks that it drives. The gate was
still PLACED, so it went to the centre of the 3,283 registers, 1.2 mm from the clock pin, and the
clock port drove that distance unbuffered. The plan puts the root gate at the partition's clock
input, where the top balances its insertion delay.

Fix
---

The partition's clock plan now sets the gate FIRM before ``clock_tree_synthesis``, so the tree
starts from the gate's output at the pin. The run that followed is ``dmsc_part_route_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 1 (gate moved)
     - route 1, clock tree stage (gate fixed)
   * - gate location (um)
     - (1055.04, 378.00)
     - (1784.16, 3.78)
   * - setup WNS, slow (ns)
     - +0.511
     - +0.511
   * - hold WNS, slow and fast (ns)
     - +0.026
     - +0.029
   * - hold buffers
     - 115
     - 97
   * - cell area (um2)
     - 630,749
     - 630,410

Both columns use placement-estimated wires. The clock pins of this run were not reported by the
clock report, which was written after it.
