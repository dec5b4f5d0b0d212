dmsc_part: first synthesis and the partition size
=================================================

The first synthesis of the partition (``make build/dmsc_part/1_synth.v``) gave far more cells than
the plan's estimate of 18,000:

.. code-block:: text

   all_cells 32245
   logic_cells 32133
   buffers 100
   ties 12
   flops 3283
   clock_gates 1
   Chip area for top module '\dmsc_part': 486288.003600

Logic cells are counted without buffers and tie cells. The standard-cell area leaves out the two
banks, whose Liberty has no area.

Diagnosis
---------

At the first outline of 2020.32 x 955 um the core less the banks and their 10 um halos is about
0.86 mm2. The synthesized cells alone fill 56% of it, before scan replacement adds about 14.5 um2
to each of the 3,283 flops (47,600 um2) and before repair. The 52% target could not be met.

Fix
---

We sized the partition for a placed cell area of about 560,000 um2 at 52%, which needs about
1.08 mm2 of free core next to the 1.03 mm2 of banks and halos. The die keeps its aspect near 3:2,
so width and height grew together: 2125.44 x 1030 um (4428 tracks of 0.48 um). The strip along the
pin edge is 383 um deep and the logic column 526 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition outline (um)
     - 2020.32 x 955
     - 2125.44 x 1030
   * - core less banks and halos (mm2)
     - 0.86
     - 1.12
   * - top die (um)
     - 4080.48 x 2710
     - 4290.72 x 2861.46
   * - placed utilization
     - not run
     - 50.0%

The RTL was still landing while this ran. The figures are from the netlist that the stamp
``build/dmsc_part/1_synth.inputs`` names.
