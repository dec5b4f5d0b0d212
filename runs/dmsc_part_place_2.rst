dmsc_part: placement 2, constant nets on one tie cell
=====================================================

Placement 2 met setup with 0.642 ns to spare, but the design rule report still listed 2,141 slew
violations:

.. code-block:: text

   u_stats/numerator[38]_reg/RESET_B       2.51   12.09   -9.58 (VIOLATED)
   u_stats/numerator[21]_reg/RESET_B       2.51   12.09   -9.58 (VIOLATED)

Of these, 2,062 are RESET_B pins and the rest the banks' unused BIST inputs.

Diagnosis
---------

Every flop of the kit has a reset pin, so synthesis ties the reset of each flop without one high.
Synthesis maps every constant to a single tie cell, and repair does not touch a constant net, so
one ``sg13g2_tiehi`` drove 2,062 pins.

Fix
---

The floorplan stage now runs ``repair_tie_fanout`` for both tie cells after removing the synthesis
buffers, which gives each load its own tie cell nearby. The rerun is listed in the table.
