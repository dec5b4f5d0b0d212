dmsc_part: placement 1, scan enable left unbuffered
===================================================

The first placement of the resized partition met setup, but its design rule report showed the
scan enable unrepaired:

.. code-block:: text

   u_bank/bank_a_data[0]_reg/SCE           2.51   45.35  -42.84 (VIOLATED)
   u_coef/entry_sample[6]_reg/SCE          2.51   45.35  -42.84 (VIOLATED)

Diagnosis
---------

The functional constraints hold ``scan_en`` at 0 by case analysis. ``repair_design`` leaves a net
with a constant alone, so the net from the ``scan_en`` port to 3,283 SCE pins kept a single driver
and a 45 ns slew.

Fix
---

The flow's sessions now remove the case analysis on ``test_mode`` and ``scan_en`` after reading
the constraints, so repair buffers the scan enable and also sees the shift paths. Reports, views
and checks still read the mode as written.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - setup WNS (ns)
     - +0.155
     - +0.642
   * - setup TNS (ns)
     - 0
     - 0
   * - hold WNS, ideal clocks (ns)
     - -0.458
     - -0.479
   * - slew violations on SCE
     - 3,283
     - 0
   * - cell area (um2)
     - 558,868
     - 564,324

Placement 2 then showed the next fault, 2,062 RESET_B pins on one tie cell (see the second
placement record).
