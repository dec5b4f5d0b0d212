RTL change: registered frame-size compares in the sequencer
===========================================================

Cause
-----

Sign-off ``signoff_top_8b`` of ``dmsc_top_route_8b`` (flow of commit a771c15) missed setup at the slow corner on one endpoint, the registered ready of the pixel input.
The path starts at ``u_seq/in_frame_reg``, whose inverse is ``idle``, the select of the frame-size multiplexer in ``u_cfg_cdc`` (pending set outside a frame, active set inside one).
The select net fans out to every bit of the width and height and to the active set's clock gate, so it reaches the multiplexer through an inverter and three buffers.
The multiplexer's output then runs through the column and row compares, the frame end, the next ``in_frame`` and the FIFO count into ``s_axis_tready_reg``.

.. code-block:: none

     3   32.4614    0.1831    0.4943    5.3826 v u_seq/in_frame_reg/Q (sg13g2_sdfrbpq_1)
     8   56.1518    0.1974    0.2498    5.6324 ^ u_seq/_0844_/Y (sg13g2_inv_2)
     5  282.6293    0.8948    0.7119    6.3443 ^ u_cfg_cdc/place5783/X (sg13g2_buf_2)
     8  250.8746    0.4038    0.8937    7.2380 ^ u_cfg_cdc/place5782/X (sg13g2_buf_4)
     1  388.0141    0.1052    0.4940    7.7320 ^ u_cfg_cdc/wire13044/X (sg13g2_buf_16)
     1  243.5602    0.6510    1.1123    8.8443 v u_cfg_cdc/_190_/X (sg13g2_mux2_2)
     3  195.4291    0.0985    0.4453    9.2896 v u_seq/wire13043/X (sg13g2_buf_16)
     ...
     1    5.8372    0.1196    0.4516   14.9405 v u_seq/_1291_/Y (sg13g2_nor2_2)
                    0.1196    0.0004   14.9409 v u_seq/s_axis_tready_reg/D (sg13g2_sdfrbpq_1)
                                       -0.4648   slack (VIOLATED)

Of the 10.05 ns from clock to data, 3.46 ns lie between the flop and the multiplexer's output and 6.10 ns after it.
The launch clock arrives 1.37 ns after the capture clock, 1.13 ns after reconvergence pessimism.
The flow's own timing of the ECO put +0.106 ns on the same path, and the same start point leads the next endpoints at sign-off: ``count[2]`` +0.327 ns, ``count[0]`` +0.485 ns, ``count[1]`` +0.503 ns and ``sample[10]`` +0.600 ns.
Route 7 and route 8 had missed on the same path by 0.839 ns and 0.395 ns.

Change
------

The sequencer registers its seven compares of the position with the frame size.
Each is computed for the next position from ``col_next`` and ``row_next`` and the size on the inputs, so the multiplexer now ends at these registers and no longer reaches ``s_axis_tready``, the FIFO count or ``advance``.

.. list-table::
   :header-rows: 1

   * - register
     - holds
     - at (0, 0)
   * - ``line_end``
     - x = W + G - 1
     - 0
   * - ``last_row``
     - y = H + 9
     - 0
   * - ``live_col``
     - x < W
     - 1
   * - ``input_row``
     - y < H
     - 1
   * - ``last_col``
     - x = W - 1
     - 0
   * - ``before_last_col``
     - x < W - 1
     - 1
   * - ``before_last_row``
     - y < H - 1
     - 1

The size on the inputs is the one of the next clock whenever the next clock is inside a frame, because the active set takes the pending set on every clock outside a frame, including the clock of a frame's first advance, and keeps it to the frame's end.
Outside a frame the position is (0, 0), and the registers hold the values in the last column.
The first, second and fifth are 0 for every size that is a multiple of 4, and the sixth and seventh are 1 for every such size.
``live_col`` and ``input_row`` are 1 for every size above zero, which the register file guarantees (16 and 8 pixels at least).
The ports, the cycle behaviour and ``u_cfg_cdc`` are unchanged. The top has 7 more flip-flops (4,482) and 70 more logic cells (12,310) after synthesis.

Checks
------

We proved the change by k-induction with SymbiYosys on a miter of the sequencer of commit 46ae788 and the changed one, driven by the same inputs with ``pipe_clk`` on ``clk``.
The assumptions were a frame size above zero, a size that does not change on a clock inside a frame, a reset on the first clock and equal contents of the registers without reset.
The assertions were that every output and every shared register agree, and that the position is (0, 0) with no flush outside a frame.
The proof passed at depth 4. It failed, as it should, without the first assumption (base case), without the second (a counterexample within 20 clocks) and with a wrong value at (0, 0) (induction).
The miter is not kept in the repository.

``signoff run signoff/dmsc_top.toml --only bench,coverage,mutants,equiv -j 3`` ran on a new synthesis of the top with this change.
Equivalence compared that synthesis with a placed netlist of the same change, since there is no routed one yet.

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 6 s
   PASS  coverage     5 of 5 items passed, 62 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 371 s

The mutants are caught 27 of 30 over all modules and 18 of 20 in control logic, with the same survivors as in ``signoff_top_8b``.
On the same placed netlist ``--only crossings,structure,equiv,rtl,gatesim`` passed every check, gate simulation with 20 of 20 items.
The top's own benches in tests/top passed all 13 stream cases and the register port's 380 checks.
The script's file list lacks ``dmsc_guide_lane``, which the line buffer has used since commit 812fd8b, so a copy of the script with that file added was run.
The model checks passed 8 of 8, although the change does not reach the model.

Result
------

The top was synthesized and placed through detailed placement with this change and the flow of commit 46ae788 (with the chains stitched branch by branch), then given a clock tree as the flow's stage builds it.
The before column reads route 7's placement, which routes 8 and 8b share.
Timing is at the slow corner with estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``in_frame_reg`` to ``s_axis_tready_reg``, detailed placement, ideal clocks
     - +1.717 ns
     - +4.769 ns
   * - worst path into ``s_axis_tready_reg``, detailed placement
     - +1.717 ns (from ``in_frame_reg``)
     - +2.095 ns (from ``s_axis_tvalid``)
   * - worst setup of ``clk``, detailed placement
     - +1.717 ns
     - +1.855 ns (``m_axis_tdata[250]``)
   * - ``in_frame_reg`` to ``s_axis_tready_reg``, clock tree, before repair
     - +1.123 ns after repair (route 7's stage report)
     - +4.762 ns
   * - worst setup, clock tree, before repair
     - +1.08 ns
     - +1.47 ns

The worst path into the ready register now comes from the ``s_axis_tvalid`` port through the FIFO count, and it lost 2.3 ns against route 7's placement (+4.412 ns there) because synthesis built the count differently.
Its input budget is the specification's, and it is worth watching when the top is routed.

Not checked
-----------

The change has not been routed or signed off, so its slack at sign-off is not known.
The proof covers the sequencer alone. That the size on its inputs holds within a frame follows from the clock gate of the active set in ``u_cfg_cdc``, and was checked by the benches but not proved.
