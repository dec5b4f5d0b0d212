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
     - repair (failed)
     - -31.94 at global placement
     - -14,012 at global placement
     - not run
     - not run
     - not run
     - not run
   * - ``dmsc_part_place_3``
     - detailed placement
     - +1.281
     - 0
     - -0.560
     - not run
     - not run
     - 553,633
   * - ``dmsc_top_place_1``
     - repair (failed)
     - +0.40 at global placement
     - 0 at global placement
     - not run
     - not run
     - not run
     - not run
   * - ``dmsc_top_place_2``
     - detailed placement
     - +0.113
     - 0
     - -0.528
     - not run
     - not run
     - 515,983
   * - ``dmsc_part_place_4``
     - detailed placement
     - +1.281
     - 0
     - -0.620
     - not run
     - not run
     - 513,321
   * - ``dmsc_top_place_3``
     - detailed placement
     - +0.238
     - 0
     - -0.613
     - not run
     - not run
     - 467,194
   * - ``dmsc_part_place_4`` rerun on newer RTL
     - detailed placement
     - +1.281
     - 0
     - -0.587
     - not run
     - not run
     - 512,327
   * - ``dmsc_top_place_3`` rerun on newer RTL
     - detailed placement
     - +0.952
     - 0
     - -0.612
     - not run
     - not run
     - 468,123

The first runs of the top ended in the repair stage with an estimate that came from the
partition's timing view, and the top's placements 1 and 2 found and removed both causes. The top
reads the partitions through the slow view of a placed partition. ``dmsc_top_place_2`` reads
``dmsc_part_place_3`` (34,852 cells after repair), and ``dmsc_top_place_3`` reads
``dmsc_part_place_4`` (30,432 cells), which is the further reduced RTL in a 2020.32 x 1011.1 um
partition. The reruns read each other in the same way. The layout pictures beside this file show
the reruns.

Checks
------

The flow's own checks and their bad inputs are described in the flow checks record. ``make ci``
runs, in this order and up to the first failure, the model's tests, the top's sign-off checks
lock, design, bench and mutants, ``make ci-flow``, the partition's floorplan check on its global
placement, ``make test-flow-checks``, both levels' placement, and the early sign-off of each level
on its placed database.

.. list-table::
   :header-rows: 1

   * - run
     - build folder
     - threads
     - time (min)
   * - ``make ci`` in a copy of the work tree
     - empty ``build``
     - 8
     - 6.9
   * - ``make ci BUILD=build/ci_clean``
     - empty ``build/ci_clean``
     - 8
     - 10.9

The copy had no lock file beside it, so sign-off's lock check was not applicable there. In the
second run the RTL changed while it ran, and both levels were synthesized and placed twice. Both
runs read sign-off configurations with the port entries that the early sign-off needs, which
``signoff/dmsc_part.toml`` and ``signoff/dmsc_top.toml`` do not hold yet. Without them the two
early steps fail on the sdc check, and so does ``make ci``.

The records beside this file give the cause and fix of each run that changed the flow.

Back end
========

Each row is one stage of a back-end run. Clocks are propagated from the clock tree on. Setup is at
the slow corner and hold is the worse of the slow and fast corners of one session, both with the
functional constraints and the test pins free, on placement-estimated wires at the clock tree, on
global routes at global route and antenna repair, and extracted with the kit's
``IHP_rcx_patterns.rules`` once routed. The sign-off row gives the command's own figures. Overflow
is global routing's, DRC the detailed router's markers.

Routes 1 and 2 worked on their own copy of the placed database of ``dmsc_part_place_2`` rerun
with tie repair (2125.44 x 1030 um, RTL as committed before the newer RTL above). Route 3 is the
back end in the main flow, from the placed partition of the frozen RTL in ``build/dmsc_part``.
The top's route 1 read the views of the partition's route 3.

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
   * - ``dmsc_part_cts_1``
     - clock tree
     - +0.511
     - 0
     - +0.026
     - not run
     - not run
     - 630,749
   * - ``dmsc_part_route_1``
     - clock tree
     - +0.511
     - 0
     - +0.029
     - not run
     - not run
     - 630,410
   * - ``dmsc_part_route_1``
     - global route
     - +0.228
     - 0
     - +0.063
     - 0
     - not run
     - 631,248
   * - ``dmsc_part_route_1``
     - antenna repair
     - +0.228
     - 0
     - +0.063
     - 0
     - not run
     - 631,330
   * - ``dmsc_part_route_1``, extracted with ``ihp-sg13g2.nom.magic.rules``
     - detailed route
     - -6.468
     - -1,213.669
     - +0.056
     - 0
     - 0
     - 631,373
   * - ``dmsc_part_route_2``
     - clock tree
     - +0.538
     - 0
     - +0.012
     - not run
     - not run
     - 628,278
   * - ``dmsc_part_route_2``
     - global route
     - +0.459
     - 0
     - +0.043
     - 0
     - not run
     - 629,100
   * - ``dmsc_part_route_2``
     - antenna repair
     - +0.377
     - 0
     - +0.043
     - 0
     - not run
     - 629,209
   * - ``dmsc_part_route_2``
     - detailed route and fill
     - +0.903
     - 0
     - +0.011
     - 0
     - 0
     - 629,225
   * - ``dmsc_part_route_3``
     - clock tree
     - +0.963
     - 0
     - +0.020
     - not run
     - not run
     - 563,417
   * - ``dmsc_part_route_3``
     - global route
     - +0.892
     - 0
     - -0.009
     - 0
     - not run
     - 564,919
   * - ``dmsc_part_route_3``
     - antenna repair
     - +0.901
     - 0
     - -0.008
     - 0
     - not run
     - 565,126
   * - ``dmsc_part_route_3``
     - detailed route
     - +0.932
     - 0
     - -0.013
     - 0
     - 0
     - 565,164
   * - ``dmsc_part_route_3``
     - hold ECO and fill
     - +0.933
     - 0
     - +0.023
     - 0
     - 0
     - 565,576
   * - ``dmsc_part_route_3``, sign-off ``signoff_part``
     - sign-off (failed)
     - +0.967
     - 0
     - +0.021
     - 0
     - 0
     - 565,580
   * - ``dmsc_top_route_1``
     - clock tree
     - +0.333
     - 0
     - -0.002
     - not run
     - not run
     - 554,642
   * - ``dmsc_top_route_1``
     - global route (stopped)
     - not read
     - not read
     - not read
     - 104,475 at the first pass
     - not run
     - not read
   * - ``dmsc_part_route_4``, first attempt
     - clock tree
     - +0.142
     - 0
     - +0.026
     - not run
     - not run
     - 564,792
   * - ``dmsc_part_route_4``, first attempt
     - global route
     - +0.336
     - 0
     - +0.016
     - 0
     - not run
     - 566,283
   * - ``dmsc_part_route_4``
     - clock tree
     - +0.370
     - 0
     - +0.025
     - not run
     - not run
     - 561,533
   * - ``dmsc_part_route_4``
     - global route
     - +0.291
     - 0
     - +0.031
     - 0
     - not run
     - 562,660
   * - ``dmsc_part_route_5``
     - global route
     - +0.291
     - 0
     - +0.031
     - 0
     - not run
     - 562,660
   * - ``dmsc_part_route_5``
     - detailed route and ECO
     - +0.423
     - 0
     - +0.018
     - 0
     - 0 markers
     - 563,487
   * - ``dmsc_part_route_5``, sign-off ``signoff_part_5``
     - sign-off, extracted
     - +0.328
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 563,487
   * - ``dmsc_part_route_6``
     - global route
     - +0.291
     - 0
     - +0.031
     - 0
     - not run
     - 562,660
   * - ``dmsc_part_route_6``
     - detailed route and ECO
     - +0.477
     - 0
     - +0.028
     - 0
     - 0 markers
     - 563,643
   * - ``dmsc_part_route_6``, sign-off ``signoff_part_6``
     - sign-off, extracted
     - +0.413
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 563,643
   * - ``dmsc_top_route_2``
     - clock tree
     - +0.466
     - 0
     - +0.017
     - not run
     - not run
     - 535,366
   * - ``dmsc_top_route_3``
     - clock tree
     - +1.626
     - 0
     - +0.004
     - not run
     - not run
     - 549,948
   * - ``dmsc_top_route_3``
     - global route (stopped on setup)
     - -6.419
     - -147.4
     - -0.274
     - 0
     - not run
     - 574,978
   * - ``dmsc_top_route_4``
     - global route
     - +0.077
     - 0
     - -0.274
     - 0
     - not run
     - 575,038
   * - ``dmsc_top_route_4``
     - detailed route (stopped)
     - not reported
     - not reported
     - not reported
     - 0
     - 452 after iteration 9
     - not reported
   * - ``dmsc_top_route_5``
     - detailed route, three antenna rounds, extracted
     - -3.748
     - -9.255
     - -0.536
     - 1 net
     - 663 after iteration 12
     - 576,796
   * - ``dmsc_top_route_6``
     - detailed route, extracted
     - +0.288
     - 0
     - -0.266
     - 0
     - 112 after iteration 12
     - 557,944
   * - ``dmsc_top_route_6``
     - ECO, extracted
     - -0.575
     - -0.575
     - -0.224
     - 0
     - 20 after iteration 12
     - 563,692
   * - ``dmsc_top_route_6``, sign-off ``signoff_top_6``
     - sign-off without DRC, extracted
     - -1.160
     - see record
     - -0.164 (fast)
     - 0
     - see record
     - 563,692
   * - ``dmsc_top_route_7``
     - global route, three attempts
     - not reported
     - not reported
     - not reported
     - 4, 2, 1
     - not run
     - not reported
   * - ``dmsc_top_route_7``
     - global route
     - +0.420
     - 0
     - -0.293
     - 0
     - not run
     - 563,544
   * - ``dmsc_top_route_7``
     - detailed route, extracted
     - -0.662
     - -0.662
     - -0.483
     - 0
     - 88 after iteration 12
     - 564,257
   * - ``dmsc_top_route_7``
     - ECO, extracted
     - -0.286
     - -0.286
     - -0.135
     - 0
     - 110 after iteration 12
     - 570,475
   * - ``dmsc_top_route_7``, sign-off ``signoff_top_7``
     - sign-off, extracted
     - -0.839
     - see record
     - -0.090 (fast)
     - 0
     - 10 (DRC)
     - 570,475
   * - ``dmsc_top_route_8``
     - ECO on route 7's route, extracted
     - +0.106
     - 0
     - -0.259
     - 0
     - 183 after iteration 12
     - 571,634
   * - ``dmsc_top_route_8``, sign-off ``signoff_top_8``
     - sign-off, extracted
     - -0.395
     - see record
     - -0.166 (fast)
     - 0
     - 11 (DRC)
     - 571,634
   * - ``dmsc_top_route_8``, hold margin 0.2 ns
     - ECO (stopped after hold repair)
     - not reported
     - not reported
     - not reported
     - 0
     - not run
     - not reported
   * - ``dmsc_top_route_8b``
     - ECO on route 7's route, extracted
     - +0.106
     - 0
     - -0.401
     - 0
     - 43 after iteration 20
     - 571,634
   * - ``dmsc_top_route_8b``, sign-off ``signoff_top_8b``
     - sign-off, extracted
     - -0.465
     - see record
     - -0.292 (fast)
     - 0
     - 5 (DRC)
     - 571,634
   * - trial of one buffer per row on the line-buffer nets
     - detailed route (stopped)
     - +0.445 at global route
     - 0
     - -0.790 at global route
     - 0
     - 2,087 after iteration 5
     - 565,244 at global route
   * - ``dmsc_top_place_4`` attempt 1, 739 rows
     - global route (overflow, stopped)
     - +1.550 after the tree
     - 0
     - +0.017 after the tree
     - 28,257
     - not run
     - 591,516 after the tree
   * - ``dmsc_top_place_4`` attempt 2
     - global route (overflow, stopped)
     - +1.041 after the tree
     - 0
     - +0.023 after the tree
     - 33,498
     - not run
     - 594,889 after the tree
   * - ``dmsc_top_place_4`` attempt 3
     - global route (overflow, stopped)
     - +1.697 after the tree
     - 0
     - +0.043 after the tree
     - 11,268
     - not run
     - 590,692 after the tree
   * - ``dmsc_top_place_5`` attempts 4 to 9, 739 rows
     - global route (overflow, stopped)
     - +1.115 to +1.790 after the tree
     - 0
     - +0.007 to +0.038 after the tree
     - 11,144; 31; 34; 148; 225; not run
     - not run
     - 562,000 to 591,046 after the tree
   * - ``dmsc_top_route_9`` (``dmsc_top_place_5`` attempt 10), 740 rows
     - clock tree
     - +1.679
     - 0
     - +0.035
     - not run
     - not run
     - 562,889
   * - ``dmsc_top_route_9``
     - global route and repair
     - +1.453
     - 0
     - +0.036
     - 0
     - not run
     - 569,012
   * - ``dmsc_top_route_9``
     - detailed route (iteration 8 of 12)
     - +1.607
     - 0
     - +0.020
     - 0
     - 0
     - 569,132
   * - ``dmsc_top_route_9``
     - ECO (changed nets only, scaled capacitance)
     - +1.610
     - 0
     - +0.017
     - not run
     - 0
     - 573,886
   * - ``dmsc_top_route_9``, sign-off ``signoff_top_9``
     - sign-off
     - +1.723
     - 0
     - +0.050
     - not run
     - 0 (DRC and LVS clean)
     - 573,890
   * - ``dmsc_top_route_10`` trial 1 (7 threads, b96e499)
     - detailed placement (DPL-0010 on u_part2 and u_part3, stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``dmsc_top_route_10`` trial 2 (7 threads, c8d61ec)
     - ECO legalization (DPL-0010 on a diode, stopped)
     - +1.753 after detailed route
     - 0
     - +0.003 after detailed route
     - 0
     - 0
     - not recorded
   * - ``dmsc_top_route_10`` trial 3 (7 threads, 5382f63)
     - detailed route (stopped for the clean-checkout run)
     - +1.482 after global route
     - 0
     - +0.036 after global route
     - 0
     - not run
     - 569,413 after global route
   * - ``dmsc_top_route_10`` (clean checkout, 8 threads, 5382f63)
     - clock tree
     - +1.691
     - 0
     - +0.032
     - not run
     - not run
     - 563,388
   * - ``dmsc_top_route_10``
     - global route and repair
     - +1.482
     - 0
     - +0.036
     - 0
     - not run
     - 569,413
   * - ``dmsc_top_route_10``
     - detailed route and one antenna round
     - +1.582
     - 0
     - +0.011
     - 0
     - 3
     - 569,898
   * - ``dmsc_top_route_10``
     - ECO with one antenna round
     - +1.556
     - 0
     - +0.020
     - not run
     - 1
     - 574,479
   * - ``dmsc_top_route_10``, sign-off ``signoff_top_10``
     - sign-off
     - +1.652
     - 0
     - +0.051
     - not run
     - 1 short (routing and LVS), DRC clean
     - 574,480
   * - ``dmsc_top_route_11`` trial (8 threads, 510c0dd, on route 10's ECO database)
     - mend (1 net rerouted, 1 diode), nominal extraction
     - +1.648
     - 0
     - +0.022
     - not run
     - 0, 0 antenna nets
     - 574,484
   * - ``dmsc_top_route_11`` (clean checkout, 8 threads, 40f441b)
     - clock tree to ECO, the same databases as route 10
     - +1.556 after the ECO
     - 0
     - +0.020 after the ECO
     - 0
     - 1 after the ECO
     - 574,479
   * - ``dmsc_top_route_11``
     - mend, nominal extraction
     - +1.648
     - 0
     - +0.022
     - not run
     - 0, 0 antenna nets
     - 574,484
   * - ``dmsc_top_route_11``, sign-off ``signoff_top_11``
     - sign-off
     - +1.652
     - 0
     - +0.051
     - not run
     - 0 (routing, DRC and LVS clean, no antenna net)
     - 574,480
   * - ``dmsc_part_route_8`` trial (4 threads, 40f441b with ``dmsc_part_route_8.diff``)
     - ECO (port diodes beside their cells, 25 um scan columns)
     - +0.448
     - 0
     - +0.031
     - not run
     - 0
     - not recorded
   * - ``dmsc_part_route_8``, sign-off ``signoff_part_8``
     - sign-off
     - +0.523
     - 0
     - +0.053
     - not run
     - 0 (fails only the record check's wire length)
     - not recorded
   * - ``dmsc_part_route_7``
     - ECO (changed nets only, scaled capacitance)
     - +0.274
     - 0
     - +0.032
     - not run
     - 0
     - 563,801
   * - ``dmsc_part_route_7``, sign-off ``signoff_part_7``
     - sign-off
     - +0.326
     - 0
     - +0.048
     - not run
     - 0
     - 563,800
   * - ``dmsc_part_route_9`` (8 threads, 264 rows, trial 8 adopted, 0.6 ns repair slew)
     - ECO
     - +0.443
     - 0
     - +0.024
     - 0
     - 0
     - 580,887
   * - ``dmsc_part_route_9``, sign-off ``signoff_part_12``
     - sign-off (fails only the record of release 1.1's figures)
     - +0.566
     - 0
     - +0.047
     - not run
     - 0
     - 580,890
   * - ``dmsc_part_route_10`` trial (6 threads, a099fc8, port cells at the pins)
     - ECO, stopped there
     - +0.055
     - 0
     - +0.020
     - 0
     - 0
     - 582,299
   * - ``dmsc_top_route_12`` (8 threads, a099fc8, 735 rows, on ``dmsc_part_route_9``)
     - global route
     - +1.716
     - 0
     - +0.031
     - 0
     - not run
     - 570,794
   * - ``dmsc_top_route_12``
     - mend
     - +2.068
     - 0
     - +0.007
     - not run
     - 0, 0 antenna nets
     - 576,159
   * - ``dmsc_top_route_12``, sign-off ``signoff_top_12``
     - sign-off (fails the partition run's verdict and the stale die area row)
     - +1.725
     - 0
     - +0.023
     - not run
     - 0 (routing, DRC and LVS clean, no antenna net)
     - 576,160
   * - ``dmsc_part_route_11`` (clean checkout, 8 threads, 134a8ee)
     - ECO
     - +0.040
     - 0
     - +0.020
     - 0
     - 0
     - 582,305
   * - ``dmsc_part_route_11``, sign-off ``signoff_part_14`` (release bars)
     - sign-off
     - +0.221
     - 0
     - +0.047
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 582,304
   * - ``dmsc_top_route_13`` (clean checkout, 8 threads, 134a8ee)
     - mend
     - +1.774
     - 0
     - +0.046
     - 0
     - 0, 0 antenna nets
     - 574,499
   * - ``dmsc_top_route_13``, sign-off ``signoff_top_13`` (release bars)
     - sign-off
     - +1.529
     - 0
     - +0.061
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 574,499
   * - ``dmsc_part_route_12`` (clean checkout, 8 threads, d921c38)
     - ECO
     - +0.454
     - 0
     - +0.030
     - 0
     - 0
     - 574,114
   * - ``dmsc_part_route_12``, sign-off ``signoff_part_15`` (release bars)
     - sign-off
     - +0.456
     - 0
     - +0.047
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 574,114
   * - ``dmsc_top_route_14`` (clean checkout, 8 threads, d921c38)
     - mend
     - +2.018
     - 0
     - +0.027
     - 0
     - 0, 0 antenna nets
     - 573,076
   * - ``dmsc_top_route_14``, sign-off ``signoff_top_14`` (release bars)
     - sign-off
     - +1.479
     - 0
     - +0.048
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 573,076
   * - ``dmsc_part_route_13`` (clean checkout, 8 threads, 78f1039)
     - ECO
     - +0.454
     - 0
     - +0.030
     - 0
     - 0
     - 574,114
   * - ``dmsc_part_route_13``, sign-off ``signoff_part_16`` (release bars)
     - sign-off
     - +0.456
     - 0
     - +0.047
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 574,114
   * - ``dmsc_top_route_15`` (clean checkout, 8 threads, 78f1039)
     - mend
     - +2.096
     - 0
     - +0.008
     - 0
     - 0, 0 antenna nets
     - 577,208
   * - ``dmsc_top_route_15``, sign-off ``signoff_top_15`` (release bars)
     - sign-off
     - +1.642
     - 0
     - +0.041
     - not run
     - 0 (routing, DRC, LVS and antennas clean)
     - 577,208
   * - ``dmsc_part_route_14`` (clean checkout, 8 threads, 7ab9be1)
     - ECO
     - +0.454
     - 0
     - +0.030
     - 0
     - 0
     - 574,114
   * - ``dmsc_part_route_14``, sign-off ``signoff_part_17``
     - sign-off
     - +0.456
     - 0
     - +0.047
     - not run
     - 0 (routing, DRC with the kit's extra rules, LVS and antennas clean)
     - 574,114
   * - ``dmsc_top_route_16`` (clean checkout, 8 threads, 7ab9be1)
     - mend
     - +2.036
     - 0
     - +0.036
     - 0
     - 0, 0 antenna nets
     - 576,674
   * - ``dmsc_top_route_16``, sign-off ``signoff_top_16``
     - sign-off
     - +1.608
     - 0
     - +0.054
     - not run
     - 0 (routing, DRC main rules, LVS and antennas clean); the kit's extra rules in the own check
     - 576,674

The full sign-off of ``dmsc_part_route_2`` read +0.789 ns of setup slack at the slow corner and
+0.017 ns of hold slack at the fast corner, and passed timing, clocks, routing, DRC and LVS. It
failed on the configuration's missing entries, on ``test_mode`` left unread and on the synthesized
netlist, which was not the one that the copied placement came from.

The sign-off of route 3 (``signoff_part``) passed 25 checks. It failed on the gate simulation,
power and drop, because route 3 was built from RTL before the fixes of
``rtl_fix_gate_simulation``. Its figures were not recorded.

Route 4 was stopped in detailed routing. Route 5 rebuilt the partition from synthesis of the
frozen RTL (d90f856), 24,344 cells, to GDS and views, and its sign-off (``signoff_part_5``, record
``dmsc_part_route_5.rst``) passed every check but one clock pin's slew at the typical corner,
150.66 ps against 150. Gate simulation, power and drop now pass. The verdict lines are in
``signoff_dmsc_part.txt``.

Route 6 repeated route 5 from global routing with the clock slew repair in the ECO stage
(record ``dmsc_part_route_6.rst``). Its sign-off ``signoff_part_6`` failed only on the pending row
that no longer had a miss to hold and on the record, and ``signoff_part_6r`` only on three figures
missing from the record. The next full run, ``signoff_part_6f``, ended in SIGNOFF PASS; its verdict
lines are in ``signoff_dmsc_part.txt``.

The top's route 2 deepened the band and moved the guide lane select beside each line buffer
(record ``dmsc_top_route_2.rst``). Its clock tree met setup and hold on estimated wires, and its
global route was still iterating when the run was stopped; a trial route of the same tree
left 410 overflow.

The top's route 3 (record ``dmsc_top_route_3.rst``, flow of commit d3cd7bb) built its clock tree
without non-default rules, placed at a density of 0.45 and kept a smaller routing reserve, and its
global route had no overflow. Hold repair on the routed wires then moved delay cells into the
spine, the incremental route took some nets round a band end, and setup failed by 6.419 ns, so
the stage stopped before detailed routing.

Route 4 (record ``dmsc_top_route_4.rst``, commit ec14d6c) repaired setup again after hold repair,
passed global routing at +0.077 ns and reached detailed routing, which was stopped with 452
violations left after nine iterations when the run was stopped.

Route 5 (record ``dmsc_top_route_5.rst``, commit f31f475) continued route 4's database and
stopped the router after iteration 12. Nearly every marker left lay in one corner of the east edge,
where the pin placer had crowded the 260 output pins into 84 um. Three rounds of antenna repair
each added markers there (184, 356, 527, 663). Setup read -3.748 ns on extracted wires. The ECO,
rerouting only the changed nets, stopped on DRT-1010. A trial that spread the output pins over the
east edge had no overflow at global route with a Metal3 reserve of 0.05, and stopped in hold
repair on one delay cell that could not be legalized.

Route 6 (record ``dmsc_top_route_6.rst``, flow of commits a358e82 to d586921) spread the output
pins over the east edge, moved each clock gate to the centre of its sinks, and kept repair at
global routing off the plain channels' nets. Global routing had no overflow, the route stage
left 112 markers and the ECO 20, in one patch where broadcast nets cross a south line buffer's
Metal4 supply stripes. Its sign-off run without DRC, ``signoff_top_6``, found the top's
output-port netlist fault and the GDS's misplaced partitions, both now fixed in the flow.

Route 7 (record ``dmsc_top_route_7.rst``, flow of commits 29097c7 to 8b23012) ran on a new
machine, after the partition had been built again from its files to the same figures and signed
off again (``signoff_part_6n``, SIGNOFF PASS). Its netlist has no ``assign`` left and its channel
pins keep clear of the supply straps. Global routing overflowed three times until the cells were
mirrored again after the boundary diodes' legalization. The route stage left 88 markers and the
ECO, with Metal4 barred over the line buffers, 110, now in the spine; their nets cross the band
because placement puts a north line buffer's wrapper logic in the south channel. Its sign-off
``signoff_top_7`` passes structure, equivalence, the RTL check, gate simulation, power and drop,
and fails on slack, routing, LVS, antennas, electrical rules and one clock pin's slew; its DRC
finds 10 markers where the router left its own.

Route 8 (record ``dmsc_top_route_8.rst``, flow of commit df8813a) ran only the ECO again on
route 7's detailed route. The ECO had timed every net that its repairs split or added with no wire;
it now estimates them from placement and keeps the extracted wires for the rest, and it mends setup
on the extracted wires. Sign-off setup went from -0.839 to -0.395 ns and the slew misses from 50 to
27 pins, while hold at the fast corner went from -0.090 to -0.166 ns and the router's markers, with
no Metal4 obstruction over the line buffers, from 110 to 183. A variant with a hold margin of
0.2 ns inserted 3,227 delay cells and stopped on an assertion inside ``insert_buffer``.
``signoff_top_8`` ran every check in one run and ends in SIGNOFF OPEN with 23 checks passed.
Route 8b (flow of commit a771c15) repeated that ECO with the obstruction back and the router run to
iteration 20: 43 markers, 26 shorts and 5 DRC markers at sign-off (``signoff_top_8b``), against
108 and 11, but hold at the fast corner -0.292 ns and setup -0.465 ns, since the longer search
lengthened clock wires as well. A trial that gave the line buffers' input nets one buffer per row
removed their second crossing of the band but piled the row buffers at the spine's ends, and its
router left four times route 7's markers at iteration 5; it was not adopted.

Route 11 (record ``dmsc_top_route_11.rst``, commit 40f441b) is route 10 with the mend stage after
the ECO, which reroutes the nets round the router's last markers and puts diodes on the antenna
nets left. It rerouted ``u_linebuf/_0319_`` round the via stack that its wire had shorted, added one
diode, and ended with no marker and no antenna net. In the clean-checkout run of release 1.1,
``signoff_top_11`` ends in SIGNOFF OPEN with 29 checks passed, open only on the die area goal.

The partition trial ``dmsc_part_route_8`` (record ``dmsc_part_correlation.rst``) put each port diode
beside the cell that it guards and stitched the scan chains in 25 um columns. The correlation check
went from 48 to 32 of 200 paths over 5% and still fails, so the change is not in the flow.

Route 7 of the partition (record ``dmsc_part_route_7.rst``) ran only the new ECO stage on
route 6's detailed route: it keeps every wire whose net it leaves unchanged, routes 4 and then 91
nets, and times repair with sign-off's capacitance scaling per corner. ``signoff_part_7`` ends in
SIGNOFF PASS (setup +0.326 ns, hold +0.048 ns).

``dmsc_top_place_5`` (record ``dmsc_top_place_5.rst``) took the macro-free centre to global route
ten more times. Shared tie cells and wrapper cells placed by their own connections brought the
739-row outline from 11,144 gcells over capacity to 31, all in its 7-row north channel; its rows
cannot give the north channel 8 rows, and one row more (740 rows, 0.12% over the die area goal)
routes with no overflow. Route 9 (record ``dmsc_top_route_9.rst``, flow of commit d47aeea) is that
floorplan's back end: no router marker after the route stage or the ECO, and its sign-off
``signoff_top_9`` passes setup (+1.723 ns), hold (+0.050 ns), routing, DRC and LVS, and fails on
static drop (VSS 3.64%), 52 antenna nets, one clock pin's slew, one pin's capacitance, one clock
buffer's fanout and the die area goal. A change to the ECO's clock buffers (commit 877d082) made the
partition's database differ, and its sign-off ``signoff_part_7b`` failed LVS and DRC on 83 Metal5
shapes missing from the GDS; the change was taken out again and the partition rebuilt to the
database of ``signoff_part_7``.

Route 10 (record ``dmsc_top_route_10.rst``) joins the band's edge rails to the next rail of their
net by Metal4 straps, repairs antennas on routed wires once in the route stage and once in the ECO,
and splits far-apart leaves and clock nets of more than 8 loads after the tree. Two trials with
Metal2 straps stopped on placement's check of blocked layers. The clean-checkout run of commit
5382f63 (record ``release_1_0.rst``) built it: ``signoff_top_10`` passes static drop (VSS 1.227%),
clocks (110 ps worst at typical) and electrical, leaves 1 antenna net, and fails on one Metal2 short
between VSS and a signal that the ECO's router left. Its partition, ``signoff_part_10``, passes.

Partition routes 9 and 10 and top route 12 (records ``dmsc_part_route_9.rst``,
``dmsc_part_route_10.rst`` and ``dmsc_top_route_12.rst``) take both outlines to whole rows: the
partition to 264 rows with its port cells at its pins, and the top to 735 rows with an empty halo
row on each side of the band. Route 12 routed with no overflow and no marker and met the die area
goal. The release 1.2 run (record ``release_1_2.rst``) built partition route 11 and top route 13
from a clean checkout of commit 134a8ee, after a first attempt at f37d20c stopped on one clock pin's
slew.

The records ``dmsc_part_cts_1``, ``dmsc_part_route_1`` to ``dmsc_part_route_3``,
``dmsc_part_route_5`` to ``dmsc_part_route_7`` and ``dmsc_top_route_1`` to ``dmsc_top_route_10``
beside this file give the causes and fixes. The pictures ``dmsc_part_place.png`` and
``dmsc_part_route.png`` (partition route 14 placed and after the mend stage) and
``dmsc_top_place.png`` and ``dmsc_top_route.png`` (top route 16 placed and after the mend stage)
are drawn by ``flow/layout_image.py`` from the release 1.5 run's databases.

The release 1.3 run (record ``release_1_3.rst``) built partition route 12 and top route 14 from a
clean checkout of commit d921c38, with the register side's synchronized core reset view, repair to
the partition's own slew without margin and straps on the channel rails at the line buffers' halo
edges. A first attempt at 64ec9d6 built the same partition up to its detailed route and was stopped
in the top's detailed route once the grid probe had found the two rails without via stacks.

The release 1.4 run (record ``release_1_4.rst``) built partition route 13 and top route 15 from a
clean checkout of commit 78f1039. The release 1.5 run (record ``release_1_5.rst``) built partition
route 14 and top route 16 from a clean checkout of commit 7ab9be1, with Metal2 and Metal3 pads of
the kit's minimum area on the top's edge-rail and halo-rail via stacks. A first attempt at bb11bc1
drew the Metal2 pads upright and stopped in the top's ECO on the placement check of blocked layers.
The partition's sign-off inside the make (``signoff_part_17``) ran the kit's extra rules; the top's
sign-off runs the main rules, and the own check ``check-drc-extra`` runs the extra rules on the
top's GDS.

