Release 1.3: register-side reset view, halo edge rails, clean-checkout sign-off run
===================================================================================

Release 1.3 is the design and flow of commit d921c38 with the records and sign-off configuration
that its run asked for (release commit c3865de). It differs from release 1.2 by the register side's
synchronized view of the core reset and the handshakes that drop on clock edges only, the RTL
assertions kept off in scan test (record ``rtl_fix_reset_crossing.rst``), repair to the partition's
own 0.6 ns slew without margin, and Metal4 straps on the channel rails at the line buffers' halo
edges. The hand-off SDCs are written with the clocks propagated, and CI holds the placed partition
to its utilization band.

A fresh clone of d921c38 beside the locked limits ran ``make signoff THREADS=8`` from an empty
build folder: partition route 12 and top route 14, ``signoff run`` on each (the partition's at 4
threads beside the top's back end), the own checks and the stage checksums.

First attempt
-------------

The same kind of run of commit 64ec9d6 built the partition and was stopped in the top's detailed
route. A probe of its top grid (``2_3_pdn.odb``) had found why release 1.2's top dropped 1.981% on
``VDD`` in the north channel's lowest row: that row's rail (``VDD`` at 1742.58 um) and the south
channel's highest rail (``VDD`` at 1039.50 um) lie partly inside the 10 um halo of the line
buffers' grid, and the grid generator put no via stack on them over the buffers' width.

.. code-block:: text

   VDD rail y 1039.50 length 4080.5 via1 stacks 17
   VDD rail y 1742.58 length 4080.5 via1 stacks 17

Every other channel rail had 40 stacks or more, and the 17 of these two all lie in the macro-free
centre. Commit d921c38 gives such rails Metal4 straps to the next rail of their net, away from the
buffer, as the band's edge rails have, 32 over each pair of buffers:

.. code-block:: text

   rail VDD at 1039.5 um from x 0.0 to 1598.96 um: 32 Metal4 straps to the rail at 1031.94 um
   rail VDD at 1742.58 um from x 2481.52 to 4080.48 um: 32 Metal4 straps to the rail at 1750.14 um

The partition's databases of the two runs are equal by checksum up to the detailed route. Its ECO
stage kept the wires of 32,127 unchanged nets in the first attempt and of 32,123 in this run, with
the same 50 nets rerouted and the same timing, cells and markers, so that stage does not repeat
exactly on this machine; the cause was not traced.

Run
---

The run started at 00:43 and ended at 03:27 (2 h 44 min). The partition's back end took 26 minutes
and its sign-off ran beside the top's synthesis and back end (69 minutes, the ECO 37 of them); the
top's sign-off ended at 02:46, and the own checks took 41 minutes. A ``--record`` run of each level (4 threads) shared the machine with
the top's back end and sign-off, and CI ran once in another clone.

.. list-table::
   :header-rows: 1

   * - stage
     - partition route 12
     - top route 14
   * - placement, utilization on the final placement
     - 53.27% (521,058 um2 of cells)
     - 50.50% (461,603 um2)
   * - clock tree, setup and hold WNS
     - +0.146 ns, +0.017 ns
     - +1.591 ns, +0.031 ns
   * - global route, setup WNS
     - +0.367 ns, no overflow
     - +1.529 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna nets
     - 0 markers, 4 antenna nets
   * - ECO
     - +0.454 ns, hold +0.030 ns, 0 markers
     - +1.269 ns, hold +0.026 ns, 0 markers, 2 antenna nets
   * - mend stage
     - no round
     - one round, 0 markers, 0 antenna nets

Sign-off
--------

Each level's own sign-off in the run failed on its record, whose figures were release 1.2's. The
top's also failed on two handshake crossings: the acknowledges now reset to 1, synthesis names
their flops ``u_cfg_cdc.transfer_ack`` and ``u_cfg_cdc.clear_ack``, and the crossing entry still
named them with ``_reg``:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_cfg_cdc.clear_ack (clk) to u_cfg_cdc.u_clear_ack_sync._5_ (reg_clk), u_cfg_cdc.transfer_ack (clk) to u_cfg_cdc.u_transfer_ack_sync._5_ (reg_clk)

Commit 6257a16 renames them, and the crossings check then passes 7 of 7 on the same databases.
``signoff run --record`` at commit 0e69fd9 (``signoff_rec``) wrote ``runs/signoff.csv``; the
partition's ended in SIGNOFF PASS and the top's failed only the crossings. On the release commit
c3865de, ``signoff run --release`` on the same databases gives:

.. code-block:: text

   SIGNOFF PASS dmsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dmsc_top: 31 passed; not applicable: frozen, rebuilt, faults

These are ``signoff_part_15`` and ``signoff_top_14`` in ``build/signoff_release``; the top's
``levels`` check read the partition's record run, which also passed. ``make handoff
SIGNOFF_OUT=build/signoff_release`` at c3865de wrote every view from them (manifest PASS, PASS).
Each delivered SDC, read with the delivered netlist in a fresh OpenSTA session, propagates every
clock, and the flow's own functional SDCs leave them ideal there, as the hand-off requires.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition setup, hold
     - +0.221 ns, +0.047 ns
     - +0.456 ns, +0.047 ns
   * - partition cells, power
     - 582,304 um2, 39.08 mW
     - 574,114 um2, 38.78 mW
   * - partition utilization on its placement
     - 54.004%
     - 53.27%
   * - top setup, hold
     - +1.529 ns, +0.061 ns
     - +1.479 ns, +0.048 ns
   * - top power
     - 192.66 mW
     - 191.67 mW
   * - top static drop VDD, VSS
     - 1.981%, 0.140%
     - 0.196%, 0.139%
   * - top clock pin slew at typical
     - 85.7 ps
     - 108.8 ps

Own checks
----------

The own checks ran in the same run on its final databases, with the parasitics of its own sign-off
runs: six of seven pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass, partition 53.270% and top 50.499%, each inside its band
   * - ``check-scan``
     - pass, 4 partition and 20 top chains on the routed netlists
   * - ``check-xprop``
     - pass, 530 core and 151 register clocks
   * - ``check-power-idle``
     - pass, idle 3.47% of load (5.81 mW against 167.13 mW, typical corner)
   * - ``check-correlation``
     - fail, 4 of 200 paths over 5% (largest 6.25%, mean 0.64%)
   * - ``check-margin``
     - pass, 0 of 7,579 (partition) and 0 of 13,738 (top) endpoints lost
   * - ``check-flat-timing``
     - pass, setup +0.917 ns (slow), hold +0.026 ns (fast)

The correlation misses are the three paths from ``rst_n`` to the slot clock gates, now 5.89% to
6.25% with the estimate slower (8.4% to 9.4% at release 1.2), and the 0.16 ns input path from
``bc_raw[10]`` to ``raw_q[10]_reg``, 9 ps apart:

.. code-block:: text

   6.25  1.735  1.633  0.815  rst_n       g_slot[2].u_slot_gate/u_cell/GATE
   5.99  1.275  1.203  1.462  rst_n       g_slot[0].u_slot_gate/u_cell/GATE
   5.89  1.115  1.053  1.686  rst_n       g_slot[1].u_slot_gate/u_cell/GATE
   5.88  0.162  0.153  3.414  bc_raw[10]  raw_q[10]_reg/D

On the ``rst_n`` paths the estimate reads each repeater of the slot gate's reset net 36 to 50 fF of
load where extraction reads 20 to 31 fF, while the first stages from the port extract slower than estimated;
the kit's layer RC stays in the estimate (``dmsc_part_correlation.rst``).

Unchecked
---------

* The strict antenna deck (the kit's deck with a driver joined only through a higher metal counted
  as absent) ran on the top's GDS in 24 minutes and reports 38 markers on four gates, all within the
  220 that may stand; their nets were not traced:

  .. code-block:: text

     Ant.b_Metal3..TopMetal2   (802.6, 372.0)    sum_m1_tm2 204.1   inside u_part2
     Ant.b_Metal3..TopMetal2   (3564.7, 1002.4)  sum_m1_tm2 200.7
     Ant.b_Metal4..TopMetal2   (2269.6, 1030.2)  sum_m1_tm2 200.7
     Ant.b_Metal3..TopMetal2   (1949.6, 1692.1)  sum_m1_tm2 200.1

* The partition's ECO stage differs between two runs of equal inputs (above).
