dmsc_part: route of the frozen RTL, stopped in the hold ECO
===========================================================

This run took the partition from the frozen RTL (commit d90f856, 24,163 logic cells) through the whole back end in a build folder of its own, with four threads.
It was stopped during the hold ECO to free the machine for the run of the main build folder, so it left no GDS and no sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other figures
   * - clock tree
     - +0.370
     - +0.025
     - 31,775 cells, 561,533 um2
   * - global route
     - +0.291
     - +0.031
     - no overflow, 132 port diodes
   * - antenna repair
     - +0.291
     - +0.031
     - no antenna net
   * - detailed route
     - +0.420
     - -0.006
     - no router marker, 562,959 um2

Setup is at the slow corner and hold at the slow and fast corners of one session, with the kit's ``IHP_rcx_patterns.rules``.
Compared with route 3 (RTL of commit 5d4ac0e) setup is 0.5 ns lower after routing, since the widened recoding vectors give the gain and statistics multipliers their real top digit.
The hold miss of 6 ps after routing is of the kind that the hold ECO of route 3 mended.
