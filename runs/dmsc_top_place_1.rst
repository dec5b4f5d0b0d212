dmsc_top: placement 1, the partition's timing view
==================================================

The fourth attempt of the first runs placed the top globally with an estimated WNS of -31.94 ns
and TNS of -14,012 ns. Every worst path ended at a partition pin:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
                  11.088 ^ u_part0/clk (dmsc_part)
                 -36.820  -25.732   macro clock tree delay
                  -1.320  -27.052   library setup time
                                     -31.936   slack (VIOLATED)

Diagnosis
---------

The partition's Liberty view held a ``min_clock_tree_path`` of 36.82 ns and a
``max_clock_tree_path`` of 42.40 ns on ``clk``. The view is written from the placed partition,
which has no clock tree yet, so one clock gate drives all of its flops and the propagated latency
to them is 35 to 44 ns (``report_clock_latency`` in the same session). ``write_timing_model``
records that latency although the partition's clock is ideal, while its setup and hold arcs are
found with the ideal clock. The top then takes the tree delay off every check at a partition pin.
Nothing else in the path was wrong: the same global placement read with those two groups removed
from the view gave a WNS of +1.10 ns.

The view was also written from the functional SDC with ``set_driving_cell`` in it, and in one
session for the slow corner only, while sign-off reads a view for each corner.

Fix
---

``views.tcl`` now writes each corner's view in a session of its own, with only that corner's
libraries loaded (``CORNER`` in ``open.tcl``), from a run-time copy of the SDC without
``set_driving_cell``. It drops the two clock tree path groups from the written model, so the top
sees the partition's registers at the ideal clock edge, where the port budgets count from. The
views are ``dmsc_part.lef`` and ``dmsc_part_{slow,typ,fast}.lib``, the names that the top's sign-off
configuration gives.

.. list-table::
   :header-rows: 1

   * - figure
     - first runs, attempt 4
     - placement 1
   * - clock tree path in the view (ns)
     - 36.82 to 42.40
     - none
   * - WNS at global placement (ns)
     - -31.94
     - +0.40
   * - stage reached
     - repair (DPL-0036)
     - repair (DPL-0036)

Placement 1 still stopped in repair on one buffer that detailed placement could not legalize
(``wire2739``, in the place of ``wire2729`` before). The second placement record gives its cause.
The views are not yet checked against the partition's own timing, and the typical and fast views
are read by nothing in the flow so far.
