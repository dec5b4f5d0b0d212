dmsc_part: route 6, clock slew ECO
==================================

Route 6 is route 5's back end again from global routing, with the ECO stage of commit 812fd8b.
Synthesis, placement and the clock tree were rebuilt from the frozen RTL first and gave route 5's
figures exactly, as did global and detailed routing. Only the ECO stage differs.

Cause
-----

Sign-off of route 5 failed one clock pin at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 150.66 ps (at most 150), u_interp/pair_a_q[15]_reg/CLK; 1 of 3578 pins over

The pin hangs on ``clknet_4_15_0_slot_clk[3]``, a trunk net whose ``sg13g2_buf_16`` stands about
550 um from its far loads: four leaf buffers and two registers that the tree builder attached to
the trunk. The driver's output slew is 52 ps and the far end's 155 ps, read with the sign-off's
typical parasitics and with the flow's own extraction alike, so the wire's resistance causes it.
The neighbouring trunk ``clknet_4_14_0_slot_clk[3]`` was at 144 ps.

The project's clock report had read 46 ps for the worst pin of route 5. Its session extracted the
routed wires but never read them back into timing, so it timed the tree on wires without
resistance. It now writes and reads the extracted parasitics. With them, the partition's mean
clock arrival at the slow corner is 2.202 ns, not 1.814 ns, and the top's clock branch to the
partitions is balanced to the corrected figure.

Fix
---

The ECO stage now checks every clock net on the extracted wires before hold repair. A net with a
sink over 150 ps at the slow corner (about 125 ps at the typical corner) gets a ``sg13g2_buf_16``,
beside its driver if that is weaker, or else halfway out to the loads over 135 ps:

.. code-block:: text

   eco: buf_16 on clknet_4_14_0_slot_clk\[3\] for 7 of 7 loads, worst slew 0.176 ns
   eco: buf_16 on clknet_4_15_0_slot_clk\[3\] for 6 of 7 loads, worst slew 0.177 ns
   eco: 37 cells added

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 5
     - route 6
   * - worst clock pin slew, typical, sign-off (ps)
     - 150.66
     - 103.1
   * - setup WNS after the ECO (ns)
     - +0.423
     - +0.477
   * - hold WNS after the ECO (ns)
     - +0.018
     - +0.028
   * - cells after the ECO
     - 32,022
     - 32,028
   * - sign-off setup, slow (ns)
     - +0.328
     - +0.413
   * - sign-off hold, fast (ns)
     - +0.035
     - +0.033
   * - sign-off power (mW)
     - 38.30
     - 38.31

The sign-off run ``signoff_part_6`` passed 27 checks. ``clocks`` failed only because the pending
row for the slew miss no longer had anything to hold, and ``record`` was open until the figures
of this run were recorded. The row is removed. A second run, ``signoff_part_6r``, failed only on
three figures of the constraint checks that the record lacked, and after they were recorded the
full run ``signoff_part_6f`` ended in SIGNOFF PASS with 29 checks passed.

Correlation was measured on this route. Of the 200 worst setup paths, 52 differ by more than 5%
between placement estimate and extraction (largest 39.7% on a 0.58 ns scan-data path, mean 3.43%).
The mean signed error is -1.9% and the median 0.0%, so the misses are short port and scan paths
of 0.2 to 0.8 ns whose detours the estimate cannot see, not a bias in the per-layer R and C. No
change of the technology set-up was tried.
