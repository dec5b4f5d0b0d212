Release 1.0: clean-checkout sign-off run
=========================================

Release 1.0 is the design and flow of commit 5382f63. A fresh clone of that commit, with an empty
build folder, ran ``make signoff THREADS=8``, which built both levels from the RTL to GDS and ran
``signoff run`` on each. It took 2 h 53 min (10,384 s): the partition's back end 24 minutes, its
sign-off 19 minutes, the top's synthesis and back end 107 minutes (a trial run of the top at 7
threads ran beside it for the first 32 of them), and the top's sign-off 23 minutes.

The own checks were added to ``make signoff`` at commit 4842b1e, after the run had started. That
commit changes only the ``signoff`` and ``handoff`` targets, the top's view rule in
``flow/backend.mk``, the own checks and the documents, so every stage of the flow reads the same
inputs at both commits. The same clone was brought to 4842b1e after the top's sign-off, and the
six own checks ran there on the run's final databases and sign-off parasitics. ``make handoff``
then wrote the hand-off views from those databases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dmsc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL dmsc_top (not signed off): 23 passed; failed: routing, ir, lvs, clocks, electrical; open: antenna, goals
   rc 2 elapsed 10384 s

The lock check has nothing to compare in a clone outside the project's folder, and reads N/A
there; it passes in the working copy and in CI.

- ``dmsc_part`` (``signoff_part_10`` on ``dmsc_part_route_7``, the same database as
  ``signoff_part_7`` by checksum) is signed off: setup +0.326 ns, hold +0.048 ns, 38.31 mW.
- ``dmsc_top`` (``signoff_top_10`` on ``dmsc_top_route_10``) is not signed off. It fails on one
  routing short, which LVS also finds, and on one antenna net and the die area goal, which stand in
  signoff/pending. Clocks, electrical and static drop fail only on pending rows under which nothing
  fails any more; those rows are removed. Record ``dmsc_top_route_10.rst``.

The design is therefore not signed off at release 1.0.

Own checks
----------

Commit 4842b1e on the databases of the run, 4 threads.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - PASS
     - 4 partition chains (894 and 895 registers) and 20 top chains
   * - four-state simulation
     - PASS
     - no control output unknown over 530 core and 151 register clocks (synthesized netlists)
   * - idle power
     - PASS
     - standard cells 5.76 mW idle against 166.08 mW load, 3.47% (typical corner, sign-off's extracted typical SPEF of both levels)
   * - estimate against extraction, partition
     - FAIL
     - 48 of 200 paths over 5%, largest 32.79%, mean 3.18%
   * - stage margin
     - PASS
     - partition 0 of 7,579 endpoints lost (worst 0.270 ns at sign-off), top 0 of 13,733 (worst 1.440 ns)
   * - flat timing
     - PASS
     - setup +0.939 ns (func, slow), hold +0.020 ns (func, fast), shift +14.976 and +0.030 ns

Hand-off
--------

``make handoff`` at 4842b1e in the same clone wrote every view of both levels under
``build/handoff`` after checking that each level's ``6_final.odb`` and ``6_final.gds`` are the
files that its sign-off run read: GDS, LEF, Liberty at slow, typical and fast, the final netlist,
the sign-off run's SPEF per corner (``C_UNIT`` 1.12, 1 and 0.88 PF) and the SDC of both modes. Its
manifest names the top's sign-off verdict, FAIL, beside the views. The top's Liberty views are timed
on the flow's nominal extraction, not on sign-off's scaled capacitance.

Release bars
------------

``signoff run signoff/dmsc_part.toml --release -j 4`` ran in the same clone at 4842b1e on the
partition's databases, with nothing open for that level:

.. code-block:: text

   SIGNOFF PASS dmsc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's release run was not made: with its short, its antenna net and its die area open, its
release bars cannot pass, and a run of about 25 minutes would show only that.
