RTL change: clock gates open during reset
=========================================

Cause
-----

The bench passed on the RTL from a start of zeros, but failed from a random start, which is how the sign-off gate simulation starts.
With ``+verilator+rand+reset+2`` the workload run stopped on the partition's assertion in ``dmsc_part_coef`` (seeds 1 and 2 of 3):

.. code-block:: none

   %Error: rtl/dmsc_part_coef.sv:75: Verilog $stop

The core reset synchronizer can power up with its output already low.
A falling ``rst_n`` then leaves that output low, so the reset net seen by the pipeline never falls.
The partition and pipeline registers sit behind clock gates that ``advance`` keeps closed during reset, so they got neither a reset edge nor a clock edge and kept their random power-up values.
Silicon resets those flip-flops by level, but an event-driven simulation does not, and the sign-off gate simulation requires every run to pass from random starts.

A second finding of the four-state check: ``m_axis_tuser`` and ``m_axis_tlast`` were unknown after reset while ``m_axis_tvalid`` was low, since the skid entries have no reset.

Fix
---

* The top's pipeline gate and the partition's root and slot gates also open while their reset is asserted (``advance || !rst_n``), so the registers behind them take their reset on a clock edge as well.
* ``m_axis_tuser`` and ``m_axis_tlast`` are held low when ``m_axis_tvalid`` is low.

Result
------

.. list-table::
   :header-rows: 1

   * - bench on the RTL
     - before
     - after
   * - ten runs from zeros (``signoff --only design,bench``)
     - pass
     - pass
   * - workload, reset_core, stalls, corners from random seeds 1 to 4
     - workload fails on seeds 1 and 2
     - pass
   * - the other six runs from random seeds 1 and 2
     - not run
     - pass
   * - workload and reset_core from all ones
     - not run
     - pass

Gate simulation
---------------

``signoff --only gatesim`` on a fresh synthesis of the top with this change (partitions as RTL) then failed every run from every start, with all bands of pixel (0, 0) at 0xffff while the register reads passed.
The broadcast into the partitions already carried 0xffff for every raw sample, which pointed at the gain.
A simulation of ``dmsc_gain`` against its own Yosys netlist disagreed on 430 of 2,000 random samples, while the RTL agreed with the gain formula on all of them.

The radix-4 recoding read ``gain_bits[2*digit +: 3]`` for digits 0 to 8 from a vector declared 18 bits wide, so the top digit read one bit past its end.
Verilator returns 0 for that bit and Yosys leaves it undefined, so the two tools built different multipliers.
The statistics unit recoded its samples the same way.
Both vectors are now 19 bits wide, as their concatenations are.

.. list-table::
   :header-rows: 1

   * - ``signoff --only gatesim``, fresh synthesis
     - before
     - after
   * - top netlist, partitions as RTL, 10 runs from 3 random starts and all ones
     - 0 of 10
     - 10 of 10
   * - partition netlist inside the top's RTL, same runs
     - not run
     - 10 of 10

The layouts in the run table up to this change were made from the earlier RTL and carry both faults, so their final netlists fail the same runs and must be rebuilt.
