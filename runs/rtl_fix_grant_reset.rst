RTL change: requests one edge after the copy
=============================================

Register reset at the granting edge
-----------------------------------

Up to commit 75b0f97 an APPLY granted with the handshake idle copied the register-side set into the
transfer register and raised ``transfer_req`` on the same ``reg_clk`` edge. The register reset reaches
``apply_grant`` only through the asynchronous set of ``u_transfer_ack_sync``, but it reaches the
register-side set in ``dmsc_csr`` directly. A register reset that asserted shortly before that edge
therefore let the transfer gate open on a partly reset set, and ``transfer_req`` rose for a whole
``reg_clk`` cycle, long enough for a core at 87.5 MHz to capture it. The earlier register-reset sweeps
did not show it, because their APPLY waited behind a transfer (``apply_grant`` already low) and their
core clock of 96 ns missed a request one cycle long.

``make test-reset-race`` gained the shape ``grant``. With ``clk`` at 11.428 ns and ``reg_clk`` at
40 ns, S1 is applied and the handshake idle, GAIN[5] is written to give S2, and an APPLY is granted at
R0 while ``reg_rst_n`` falls at 507 points from 1 ns after to 4 ns before R0 at the clock pin of
``csr_ack`` (10 ps steps and six far points), held for 10 cycles. A point fails unless the pending set
ends as S1 or S2, whole. On the RTL of 75b0f97:

.. code-block:: none

   grant R0 summary: 507 points, 50 failed

The 50 failures lie between 2020 and 2510 ps before the edge, each a mix of S2 and the defaults
(2 to 94 bits off S2, 19 to 111 off the default set). Points up to 2010 ps before the edge end with S2
and no ``csr_ack`` seen, and points from 2520 ps on end with S1.

The change (commit 5e4922b):

* the granting edge sets ``transfer_armed``, which only the register-domain reset clears
  asynchronously, and ``transfer_req`` rises on the next edge from it, so a register reset that
  asserted before the copy is still asserted there and nothing is sent;
* ``transfer_req`` keeps no asynchronous reset, so no reset opens the transfer gate while a transfer
  is in flight;
* the STATUS handshake takes the same step through ``clear_armed``, and ``clear_grant`` waits for it;
* a replay does not start on an edge where an APPLY is presented, and the APPLY's set is sent one
  edge later in its place.

A transfer or clear handshake now returns to idle 7 ``reg_clk`` cycles after it starts, one more
than before. This was measured in a zero-delay Verilator simulation of the register side at the
rated clocks over 16 phases of ``clk`` against ``reg_clk``, where a STATUS write behind a clear was
acknowledged at the eighth edge (seventh before).

Results
-------

All sweeps ran on the placed register side of 5e4922b (slow-corner delays, one core phase per point)
with 507 points each.

.. list-table::
   :header-rows: 1

   * - sweep
     - 75b0f97
     - 5e4922b
   * - ``rst_n`` across R6
     - 0 of 507 fail (runs/rtl_fix_reset_crossing.rst, same register side)
     - 0 of 507
   * - ``reg_rst_n`` across R5 and R6
     - 0 of 507 each (same record)
     - 0 of 507 each
   * - ``grant`` across R0
     - 50 of 507 fail
     - 0 of 507, S1 at every reset point
   * - ``grant`` across R1
     - not run
     - 0 of 507, S2 at 334 points and S1 at 173 (reset 2.31 ns or more before R1)
   * - ``clear`` across R0
     - 0 of 507
     - 0 of 507, flags kept (111) at every reset point
   * - ``clear`` across R1
     - not run
     - 0 of 507, cleared (110) at 306 points and kept at 201

The shape ``clear`` holds the mask 100 from an earlier clear, sets all three flags, and writes 001
across the edge. It fails unless the flags end at 111 or 110. Two changed copies of the RTL in
tests/cases/reset_race must fail: raising the transfer request on the granting edge fails ``grant``
(first at 1800 ps, a mix), and resetting ``clear_armed`` to 1 fails ``clear`` at 19 of 57 points
(flags 011, the old mask used).

The top's register and stream benches (tests/top/run.sh, with every wrong expectation and changed
RTL) and ``signoff run --only lock,design,bench,coverage,mutants`` on the top pass on 5e4922b.

Left unchecked
--------------

* ``clear`` has been seen to fail only on a wrong reset value. Neither the RTL of 75b0f97 nor a copy
  that raises the clear request on the starting edge mixes the masks in this placement.
* ``grant`` judges the pending set only. On 5e4922b the transfer register still takes a partly reset
  set at 2.0 to 3.3 ns before R0, which is never sent; its clock pulses and changes are reported and
  not judged.
* An APPLY acknowledged at R0 is dropped when the register reset asserts before R1 (interface notes,
  Where requests meet).
* One phase of ``clk`` per point and the slow corner's delays only.
