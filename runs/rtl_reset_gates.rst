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

Still open
----------

``signoff --only gatesim`` on a fresh synthesis of the top with this RTL (partitions as RTL) fails every run from every start, with all bands of pixel (0, 0) at 0xffff, while the register reads of the same runs pass.
The cause was not found in this session, and the item stands in the pending list.
The layouts in the run table were made before this change.
