dmsc_part_route_10: port cells at their pins
============================================

Trial 10 is route 9 with the partition's port cells placed by the flow (``flow/dmsc_part/ports.tcl``,
commit a099fc8), built at 6 threads in a folder of its own and stopped after the ECO, when the
release run started.

* The 201 signal pins stand at least 4 tracks apart, so they spread over the whole pin window
  (x 1616.54 to 2000.54 um in the R0 copy, against 1616.54 to 1808.54 um at 2 tracks).
* After global placement and scan stitching, ``buffer_ports`` buffers every port, and each buffer,
  with an input's diode beside it, is fixed in the row that puts it nearest its pin. 198 buffers and
  130 diodes fill three rows, each within 5.3 um of its pin in x. Repair's legalization moves the
  logic out of their way (largest displacement 94 um, mean 2.8 um).
* ``rst_n`` and ``clk`` have no port buffer (``buffer_ports`` leaves them), and ``clk``'s diode
  beside the root clock gate has fixed cells on both sides, so the routing stage leaves it to
  legalization (1 diode).

The first attempt set the port buffers dont-touch, and repair then stopped on ``scan_en`` with
RSZ-3006 (it could not buffer a net with a dont-touch load); the buffers are only fixed now, and
none was resized or removed.

Placement estimate
------------------

The check ran on the ECO's database against the ECO's own slow extraction, which scales the
capacitance as sign-off does. On route 9 this extraction gave exactly the figures of sign-off's
(46 paths, 12.16%, 2.19%).

.. code-block:: text

   200 paths, largest error 9.44% (1.171 ns estimated, 1.070 ns extracted, g_slot[0].u_slot_gate/u_cell/GATE), mean 0.56%
   CHECK-CORRELATION FAIL 3 of 200 paths differ by more than 5.0%

Every input path now agrees within 3.9%. The three misses are ``rst_n`` to the slot gates
``g_slot[0]`` to ``g_slot[2]`` (8.4% to 9.4%, the estimate slower). On ``g_slot[2]`` the 0.161 ns
difference is spread over the path: 0.05 ns on the unbuffered ``rst_n`` net (152 fF estimated,
110 fF extracted) and its first fanout buffer, and 0.01 to 0.03 ns on each of five repeater nets of
100 to 200 um towards the gate 530 um away. Those are the long nets on which the set-up's Metal2 and
Metal3 resistance, which holds an average via count, reads two to three times the extracted one
(record ``dmsc_part_correlation.rst``).

Setup
-----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - clock tree
     - +0.138
     - +0.018
     - 579,603
   * - global route
     - +0.096
     - +0.030
     - 581,267
   * - detailed route
     - +0.313
     - -0.008
     - 581,359
   * - ECO, scaled capacitance
     - +0.055
     - +0.020
     - 582,299

The worst path after the ECO runs from ``rst_n`` (input delay 7.0 ns at the clock's mean arrival
of 2.58 ns) through three levels of reset fanout buffers to the enable of the root clock gate
``u_clock_gate/u_cell``, whose clock pin sees no latency. Route 9 had +0.443 ns there. The ECO now
mends setup to a margin of 0.1 ns on the partition too (``eco_repair_setup``, commit f37d20c), as it
does at the top.

Not run: the mend, fill and view stages, and sign-off, of this trial.
