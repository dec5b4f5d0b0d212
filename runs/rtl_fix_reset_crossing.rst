RTL change: register-side decisions on reg_clk edges, assertions off in scan
============================================================================

Core reset on the register side
-------------------------------

Up to commit 9704341 the register side read the core reset straight from ``u_core_view``, whose
output ``rst_n`` clears at any time, and ``link_rst_n`` (the register reset and that view) cleared
``transfer_req`` and ``clear_req`` asynchronously. So ``apply_grant``, ``clear_grant``,
``start_clear``, ``start_replay`` and the replay flag changed between ``reg_clk`` edges when ``rst_n``
asserted, and ``csr_ack``, ``transfer_valid`` and the latch of ``u_transfer_gate`` sampled them
independently. Zero-delay simulation cannot show this.

``make test-reset-race`` (``tests/reset_race``) synthesizes the register side as the top wires it,
places it with its own clock tree, and simulates it in Icarus with the delays that OpenSTA writes.
An APPLY of a new set S2 waits behind the transfer of S1, and ``rst_n`` falls at 507 points between
1 ns after and 4 ns before the edge R6, in 10 ps steps and six far points. Two more sweeps assert
``reg_rst_n`` across the edges at which the core captures S1. With ideal clocks the transfer gate's
latch and the ``csr_ack`` register sample at the same instant, so the race shows only with the tree:
in the placed harness the gate sees the edge 0.75 ns before the ``csr_ack`` register.

On the RTL of 9704341 the core sweep fails at 38 of 507 points:

.. code-block:: none

   FAIL core reset 1950 ps before R6: csr_ack for the APPLY of S2 at R6, but the replay left the pending set at S1
   ...
   FAIL core reset 2320 ps before R6: csr_ack for the APPLY of S2 at R6, but the replay left the pending set at S1
   core R6 summary: 507 points, 38 failed

The change (commit 64ec9d6):

* every register-side decision reads ``u_cfg_cdc.u_core_seen_sync``, a two-stage synchronizer of
  ``u_core_view`` that no reset clears, so it sees the core reset assert on the second ``reg_clk``
  edge and release on the fourth;
* ``transfer_req``, ``clear_req`` and ``clear_started`` have no asynchronous reset and drop on edges
  only, on the first edge of a register reset and on the first edge that sees the core in reset;
  ``reg_running`` clears the mark of a withdrawn STATUS write in a register reset, and the mark stays
  set through the ``csr_ack`` cycle;
* the core's acknowledges and its synchronizers of ``req`` reset to 1, so a request raised before a
  core reset is never captured;
* a replay no longer waits for an APPLY on the port; granted on one edge, the APPLY's newer set is
  sent in its place.

On 64ec9d6 all three sweeps pass: the APPLY is acknowledged at R8 when ``rst_n`` falls at least
710 ps before R6 and at R9 otherwise, and the pending set is S2 at every point. The register-reset
sweeps pass before and after the change, with no pulse of the transfer clock in reset.

.. list-table::
   :header-rows: 1

   * - sweep
     - 9704341
     - 64ec9d6
   * - ``rst_n`` across R6
     - 38 of 507 points fail
     - 0 of 507
   * - ``reg_rst_n`` across R5
     - 0 of 507
     - 0 of 507
   * - ``reg_rst_n`` across R6
     - 0 of 507
     - 0 of 507

A handshake still returns to idle 6 ``reg_clk`` cycles after it starts in every one of 16 clock
phases of an RTL run, and in 6 to 10 cycles over 57,600 handshakes whose first stages resolve a
cycle late at random. The top's register bench, stream benches and changed-RTL cases pass. The two
changed-RTL cases of the withdrawn-write mark now drop the core-reset and the register-reset terms of
the new clear condition.

Left unchecked:

* the register-reset sweeps never reach the outcome in which the core has not yet seen ``req``;
* the STATUS handshake (``clear_grant``, ``start_clear``) has the same structure and is reasoned, not
  simulated;
* metastability is not modelled, and the harness has its own placement and tree at the slow corner
  only, not the top's;
* with the core seen in reset and an APPLY held on the port, a register reset still opens the
  transfer gate on its clock edges, since ``apply_request`` depends on ``csr_ack``; the valid flag is
  held clear, so that content is never sent.

Assertions in scan shift
------------------------

The RTL assertions of the line buffer, the partition's bank, coefficient unit and dividers check
functional schedules, and were on whenever their reset was high. Shift mode, with every clock gate
open, keeps no schedule. The bench run ``scan_entry`` enters shift mode 0 to 1,000 clocks into a
frame, shifts random bits for 500 to 2,000 clocks, leaves with both resets and checks a new frame.
On 9704341 it stops within a few clocks of entry:

.. code-block:: none

   [2771000] %Error: dmsc_linebuf.sv:226: Assertion failed in dmsc_tb.dut.u_linebuf.unnamedblk4: raw ring write to macro 0 address 0 before the read of the row it replaces

Other rounds stop at ``dmsc_part_coef.sv:75``, ``dmsc_part_div.sv:169``, ``dmsc_part_bank.sv`` and
``dmsc_part_coef.sv:106``. Each asserting module now keeps its checks off while ``test_mode`` or
``scan_en`` is high and until its next reset, and the run passes, also with NUM_DIVIDERS 1 and 2.
The run cannot tell "off until the next reset" from "off only in test mode", since on 9704341 no
assertion fired between the fall of ``test_mode`` and the resets.

The top's bench passes 15 of 15 runs and the partition's 14 of 14; coverage passes without the
exclusion of ``dmsc_reset_sync``'s ``test_mode`` arm, which ``scan_entry`` now reaches; the mutant
check passes with 28 of 30 and 18 of 20 caught, its four survivors those listed in the bench notes.
