Runs
====

Each row is one run of the flow through placement. Timing is at the slow corner (1.08 V, 125 C)
with the functional constraints, 5% derates, ideal clocks and placement-estimated wires. Hold is
shown before the clock tree and hold repair, so it is not yet a result. Global routing and DRC are
not run at this stage.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``dmsc_part_first_synthesis``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 486,288
   * - ``dmsc_part_place_1``
     - detailed placement
     - +0.155
     - 0
     - -0.458
     - not run
     - not run
     - 558,868
   * - ``dmsc_part_place_2``
     - detailed placement
     - +0.642
     - 0
     - -0.479
     - not run
     - not run
     - 564,324
   * - ``dmsc_part_place_2`` rerun with tie repair
     - detailed placement
     - +0.642
     - 0
     - -0.473
     - not run
     - not run
     - 589,776
   * - ``dmsc_top_first_runs``
     - power grid (failed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The top's fourth attempt placed globally (estimated WNS -31.94 ns, not yet read) and then stopped
in the repair stage, where detailed placement could not legalize one repair buffer (DPL-0036,
``wire2729``). No placed top database exists yet.

The records beside this file give the cause and fix of each run that changed the flow.
