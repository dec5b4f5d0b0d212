dmsc_top_route_12: the 735-row top on whole-row partitions
==========================================================

Route 12 is the first top on the whole-row outline, built at 8 threads from the working copy of
commit a099fc8 on partition ``dmsc_part_route_9`` (264 rows, pins still 2 tracks apart). It judged
the new outline before the release run.

Outline
-------

.. code-block:: text

   outline 4080.48 x 2778.30 um, 735 rows: partitions of 264 rows, band of 207 rows (782.46 um)
   centre 1598.96 to 2481.52 um, 882.56 um wide
   halo rows removed: 2
   edge rail VDD at 1001.7 um: 81 Metal4 straps to the rail at 1009.26 um
   edge rail VSS at 1776.6 um: 81 Metal4 straps to the rail at 1769.04 um
   edge rail VDD at 1001.70 um: Metal1 from 0.00 to 4080.48 um of a row from 0.00 to 4080.48 um
   edge rail VSS at 1776.60 um: Metal1 from 0.00 to 4080.48 um of a row from 0.00 to 4080.48 um

The band's outermost rails now lie one row (3.78 um) inside the band, both run the full width, and
no row abuts a partition. The own floorplan check on the placement passes (2,077 checks) at 50.5%
utilization, with 179 nets on 226 tracks at the south channel's busiest cut (x 1330.7 um) and 128 on
208 at the north one (x 1093.9 um); route 11 had 194 on 226 and 131 on 190.

Back end
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - overflow, markers, antenna nets
   * - clock tree
     - +1.631
     - +0.035
     - 564,770
     - not run
   * - global route
     - +1.716
     - +0.031
     - 570,794
     - 0 overflow, 3.36 m of wire
   * - detailed route
     - +1.664
     - -0.003
     - 571,436
     - 0 markers, 6 antenna nets
   * - ECO
     - +1.511
     - -0.007
     - 576,132
     - 0 markers, 4 antenna nets
   * - mend (one round)
     - +2.068
     - +0.007
     - 576,159
     - 0 markers, 0 antenna nets

Global route had no overflow on the first try, and detailed routing ended its first pass clean at
iteration 11.

Sign-off
--------

``signoff_top_12`` (6 threads, with the partition run ``signoff_part_12``) passed 29 checks:
setup +1.725 ns, hold +0.023 ns, routing, DRC, LVS and antennas clean, 194.2 mW, and static drop
VDD 1.618% (at ``u_linebuf/g_guide[2].u_sram/hold10408``, x 31.4 um, y 1742.9 um, the north
channel's lowest row at the west end) and VSS 0.144%, against 0.139% and 1.227% on route 11. The
supply sources written from the database are the same 110 and 112 strap ends as route 11's, since
the northmost straps (VSS at 2770 um, VDD at 2745 um) still fit under the 2778.30 um die. The die
area goal passed at 11,336,798 um2. It failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail dmsc_part: /var/cache/exp/p1/signoff_part/report.json says FAIL
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row dmsc_top:goals:die_area_um2: remove the row

The partition's run failed only its record of release 1.1's figures, and the die area row is
removed from ``signoff/pending``.
