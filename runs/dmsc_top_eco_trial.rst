ECO trial: changed nets only, with sign-off's scaled capacitance
================================================================

A trial ECO on route 7's detailed route (``5_3_route.odb``, 4 threads) rerouted only the nets that
it changed and timed repair at each corner with the capacitance scaled as sign-off scales it. It
is not in the flow.

Findings
--------

- The router's stop on reading back a routed database (DRT-1010) comes from the ECO's own
  extraction, not from the router's pin patches. The database as read back holds 34,516 patch
  rectangles and no turn into an extended point; after ``extract_parasitics`` it holds no patches
  and 1,774 such turns, which the router reads as diagonal wires. Rerouting only the 476 changed
  nets on those wires stopped in iteration 0 with 44 DRT-1010 errors on untouched nets. With every
  wire copied aside before extraction and put back after it, no DRT-1010 occurred.
- Sign-off scales capacitance only: its slow SPEF writes ``*C_UNIT 1.12 PF`` and its fast one 0.88,
  with the same resistances. A copy of the nominal SPEF per corner with ``C_UNIT`` scaled, read with
  ``read_spef -corner``, reproduced that. ``adjust_rc`` did not compound over a second extraction.
- The loop that gives leftover hold endpoints a delay cell of their own used paths that
  ``insert_buffer`` had made stale, and crashed in ``sta::Path::vertex``; collecting the pins first
  cured it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ECO time
     - router markers
     - setup / hold, own scaled extraction (ns)
     - sign-off setup / hold fast (ns)
   * - route 8b, full reroute (8 threads)
     - about 106 min
     - 43
     - +0.106 / -0.401 (nominal)
     - -0.465 / -0.292 (50 endpoints)
   * - changed nets only, one route
     - 37 min
     - 2
     - -0.713 / -0.725 (186 endpoints)
     - not run
   * - clock buffers routed and extracted before setup and hold repair
     - 74 min
     - 19
     - -1.927 / +0.006
     - -1.745 (2 endpoints) / -0.159 (3 endpoints)

In the last run sign-off also failed output setup at the slow corner by 0.433 ns (28 endpoints),
which route 8b passed. Once the new clock-slew buffers were routed, hold repair faced 553 endpoints
at -1.02 ns and added about 1,000 delay cells, one of which drives 0.28 pF with 2.1 ns of delay on
``u_seq/in_frame_reg`` to ``advance_reg``. The clock-slew buffers stand at the far ends of clock
wires that run round the band, which skews the clocks; the hold cells then cost setup. Every marker
left is a Metal4 short with VDD along ``g_guide[4]``'s pin edge or near (2197, 1119) um.

Not run: the partition's ECO with the changed script, a measure of how many clock wires stayed
unchanged, and the constraints read again after the clock route (the port delays' reference pins
are chosen at read time). The trial is not adopted, since its sign-off setup is worse than route 8b's.
