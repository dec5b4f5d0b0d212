dmsc_part: placement estimate against extraction
=================================================

The own correlation check times the partition's 200 worst setup paths twice on the routed
database of ``dmsc_part_route_6`` (flow of commit 812fd8b, as rebuilt for ``signoff_part_6n``):
once with ``estimate_parasitics -placement`` and the flow's wire RC, and once with the slow
extraction of ``signoff_part_6n``. Each path's delay from the launching clock pin, or from the
input port, must agree within 5%. The run recorded with route 6 found 52 of 200 paths over.
Figures below come from the check as changed with this record, on those databases, unless they
name another run.

Which paths were compared
-------------------------

The 200 were ranked on the placement estimate, in path group ``clk`` of the functional mode
(11.428 ns). The functional constraints were read as written and ``scan_en`` was held at 0: all
3,594 SCE pins read logic 0. The ranking was by slack.

.. list-table::
   :header-rows: 1

   * - paths
     - count
     - estimated slack (ns)
   * - ``rst_n`` to the clock gate enables
     - 5
     - 0.371 to 0.909
   * - SRAM read to the bank registers
     - 128
     - 0.971 to 1.102
   * - chain tail to ``scan_out``
     - 3
     - 2.057 to 2.869
   * - ``scan_in`` to a chain head's SCD
     - 4
     - 2.432 to 3.117
   * - register to clock gate enable
     - 2
     - 2.751 to 2.784
   * - register to ``px_data``
     - 36
     - 3.206 to 3.316
   * - register to register
     - 4
     - 3.229 to 3.262
   * - broadcast input to register
     - 18
     - 3.297 to 3.324

The 0.58 ns scan-data path is ``scan_in[0]`` through its input buffer at the pin edge to
``u_stats/previous_square[7]_reg/SCD`` 1.7 mm away. It ranked at 2.43 ns of slack because the
functional constraints give the scan ports the same 7.0 ns budget as the broadcast inputs, and
the kit's scan flops check SCD without a condition on SCE, so case analysis on ``scan_en`` leaves
the check in place. With SCE held at 0 nothing is captured from SCD, and ``scan_out`` is read only
by the tester, which is detached in this mode. Those seven paths are shift paths timed under a
functional budget.

Selection fix
-------------

* With the functional mode asked for, ``path_timing.tcl`` switches off the SCD checks of every
  scan flop and sets the paths to ``scan_out`` aside, and it stops with an error if any scan
  flop's SCE is not held at 0. The shift constraints, or ``scan_en`` left free, fail the check.
* The 200 are now ranked on the extracted wires and then timed on the estimate, so that the
  estimate under test does not choose its own paths. The two rankings share 183 paths.
* No path is dropped after ranking. The 200 are the 200 worst functional setup endpoints by
  extracted slack, down to 3.288 ns.

.. code-block:: text

   functional paths: SCD checks off on 3578 flops, 4 scan outputs set aside
   200 paths, largest error 34.46% (0.194 ns estimated, 0.296 ns extracted, lambda_q[22]_reg/D), mean 2.78%
   CHECK-CORRELATION FAIL 39 of 200 paths differ by more than 5.0%

.. list-table::
   :header-rows: 1

   * - selection
     - paths over 5%
     - mean error
     - largest error
   * - as recorded with route 6: estimate ranks, scan paths in
     - 52
     - 3.43%
     - 39.7% (``scan_in[0]`` to SCD)
   * - estimate ranks, scan paths set aside
     - 48
     - 3.00%
     - 32.5%
   * - extraction ranks, scan paths in
     - 42
     - 3.19%
     - 39.7%
   * - extraction ranks, SCD checks off, ``scan_out`` kept
     - 40
     - 2.76%
     - 34.5%
   * - extraction ranks, scan paths set aside (the check now)
     - 39
     - 2.78%
     - 34.5% (``cfg_lambda[22]`` to ``lambda_q[22]_reg/D``)
   * - as above, against the flow's own slow extraction (nominal capacitance)
     - 35
     - 2.52%
     - 30.5%

The target still fails. The misses by kind of path, with the check now:

.. list-table::
   :header-rows: 1

   * - paths
     - count
     - over 5%
     - worst
   * - broadcast input to register
     - 8
     - 8
     - 34.5%
   * - register to ``px_data``
     - 44
     - 29
     - 17.8%
   * - ``rst_n`` to the clock gate enables
     - 5
     - 2
     - 8.9%
   * - register to register
     - 13
     - 0
     - 2.0%
   * - register to clock gate enable
     - 2
     - 0
     - 1.7%
   * - SRAM read to the bank registers
     - 128
     - 0
     - 0.1%

Each SRAM read is 9.47 to 9.49 ns of the macro's clock-to-output and at most 10 ps of wire, so
these 128 paths agree whatever the wire RC. Only the other 72 paths test the estimate, and the wire RC
case fails on 70 of them. The estimate and the extraction took the same pins on every path.

Estimate and extraction
-----------------------

The flow's set-up takes Metal1 to Metal5 from the kit's OpenROAD fit in its LibreLane set-up,
Metal1's capacitance and the top metals from the technology LEF, and via resistance from the
same LibreLane set-up. The placement estimate times vertical signal wires as Metal2 and
horizontal ones as Metal3, and clock wires as Metal4 and Metal5. We fitted every routed signal net
of the partition (26,064 nets) and of the top's route 8b (15,818 nets) against its extracted
resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - layer
     - set-up R (ohm/um)
     - set-up C (fF/um)
     - LEF R (ohm/um)
     - extracted R (ohm/um)
     - extracted C, partition (fF/um)
     - extracted C, top (fF/um)
   * - Metal2
     - 2.535
     - 0.169
     - 0.515
     - 0.44
     - 0.152
     - 0.184
   * - Metal3
     - 1.543
     - 0.183
     - 0.515
     - 0.44
     - 0.154
     - 0.205
   * - Metal4
     - 0.631
     - 0.166
     - 0.515
     - 0.44
     - 0.140
     - 0.216
   * - Metal5
     - 0.684
     - 0.086
     - 0.515
     - 0.44
     - 0.159
     - 0.186

Extracted capacitance is nominal here. Sign-off's slow corner multiplies it by 1.12. The
extraction gives 20.0 ohm per via cut, as the LEF does, where the set-up has 2 ohm. The fit of
resistance to routed length and cuts leaves a median error of 0.1%.

* Across the partition the estimate carries no bias in capacitance. Its signal wires total
  150.9 pF, as do the same nets in the slow extraction of ``signoff_part_6n``, and routed length
  is 1.027 times the Steiner length.
* The set-up's Metal2 and Metal3 resistance holds an average via count. Nets under 20 um extract
  at 9.1 ohm per routed um and nets over 500 um at 0.83, so the estimate puts two to three times
  the extracted resistance on long nets. This makes the two ``rst_n`` misses (``_004_``, 792 um:
  about 1,520 ohm estimated, 545 ohm extracted) and made the scan-data path's 39.7% (about
  2,600 ohm estimated, 1,100 ohm extracted).
* The set-up's Metal5 capacitance is about half the extracted one. Only clock wires use it, and
  correcting it left the count at 39.
* The nets of the 200 paths extract at 0.182 fF/um, with 49% coupling, against 0.153 fF/um and
  37% over the partition. They lie along the pin edge, mostly on Metal4 and Metal5.
* Each ``px_data`` register (``sg13g2_sdfrbpq_1``) drives its output buffer and, for the scan
  chain, the next flop's SCD (median 72 um away, up to 174 um). On the 29 misses these nets carry
  1.2 to 1.7 times the estimated capacitance in the slow extraction, mostly at their Steiner
  length. About 60% of each miss is the register's clock-to-output delay, and the rest is the
  output buffer's delay on the slower slew.
* 122 of the 132 port diodes lie 20 to 92 um (median 48 um) from the cell that they guard,
  since legalization moved them out of the full rows at the pin edge, so every input net has a
  third pin. The five worst input nets are routed 1.3 to 2.6 times their Steiner length
  (``cfg_lambda[22]``: 114 um Steiner, 300 um routed, 20.1 fF estimated, 66.4 fF in the slow
  extraction).
* ``set_layer_rc`` also writes the set-up's values into the technology of every database that the
  flow saves: ``6_final.odb`` holds 0.507 ohm per square on Metal2 (LEF 0.103) and 2 ohm vias.
  The sign-off extraction sets its own cut resistance, and the flow's extraction gave 20 ohm.

Trials of the signal wire RC
----------------------------

Each trial replaced the signal wire RC of the estimate session. The top's 200 worst functional
paths of route 8b (flow of commit a771c15), against the slow extraction of ``signoff_top_8b``,
serve to judge a fit made on the partition, and the reverse.

.. list-table::
   :header-rows: 1

   * - signal wires, horizontal and vertical
     - fitted on
     - partition, over 5%
     - top, over 5%
   * - set-up (Metal3, Metal2)
     - none
     - 39
     - 37
   * - 0.829 and 1.041 ohm/um, 0.188 and 0.147 fF/um
     - partition two-pin nets
     - 42
     - 52
   * - 0.908 and 0.767 ohm/um, 0.232 and 0.231 fF/um
     - top two-pin nets
     - 35
     - 147
   * - set-up resistance, 0.210 fF/um
     - partition paths
     - 26
     - 101
   * - 0.44 ohm/um, set-up capacitance
     - extracted wire resistance
     - 42
     - not run

No wire RC of the estimate makes the partition pass, and a fit to the partition's paths moves
the top's paths far off. The misses come from the pin edge itself: long scan branches on weak
output registers, port diodes away from their buffers, and dense Metal4 and Metal5 routing there.
The technology set-up was therefore not changed.

Not run
-------

* No flow change was built. Moving the port diodes beside their buffers, ordering the chains so
  that each ``px_data`` register's next flop sits beside it, or a stronger drive on those
  registers would each need a new route and sign-off of the partition.
* The check ran at the slow corner only, and on the partition's own constraints.
* The global-route estimate, which uses the set-up's 2 ohm vias, was not compared.
* The check's failure on the shift constraints and on ``scan_en`` left free was seen once by hand
  (``SCE of band_q[1]_reg is not held at 0``) and has no case of its own. The wire RC case still
  fails the check.

Pin edge trial
--------------

We rebuilt the partition's back end with two changes at the pin edge, as the trial ``dmsc_part_route_8``:
commit 40f441b with the flow change in ``dmsc_part_route_8.diff`` beside this record, ``make THREADS=4 backend-dmsc_part`` from route 7's
synthesized netlist. Sign-off's slow extraction of it came from ``signoff run
signoff/dmsc_part.toml --only parasitics``, and the full sign-off run on it is ``signoff_part_8``.
The check ran as ``make check-correlation`` runs it, on that database and that extraction.

Cause
~~~~~

On ``dmsc_part_route_7`` against ``signoff_part_10`` the 48 misses are 15 of the 15 broadcast
inputs, 31 of the 40 ``px_data`` outputs and 2 of the 5 ``rst_n`` paths. On the first two kinds the
extra delay sits on one net of each path.

* On the inputs it is the port net. ``bc_out_guide[15]`` has 29.3 fF on the estimate and 73.9 fF
  extracted, and ``cfg_lambda[22]`` has 25.6 and 67.4 fF. The input buffer's own net agrees within
  3 fF. Their diodes stand 76 and 57 um from the buffers. The rows next to the pins are 69 to 93%
  full after the clock tree (x 1600 to 2015 um, y below 100 um), and the legalizer found no gap of
  the diode's width nearer.
* On the outputs it is the register's Q net. ``px_data[3]`` has 46.0 fF estimated and 75.2 fF
  extracted, and its next flop's SCD is 157 um away. The chains are stitched after global placement
  in columns 200 um wide, ordered by placed height, so each step crosses about a third of the
  column.

Fix
~~~

* ``flow/dmsc_part/diodes.tcl`` opens a gap beside each guarded cell. It pushes the cells on one
  side along the row into the nearest free sites, at most one diode width (1.44 um) for each diode,
  and places the diode in the gap.
* The partition sets ``scan_column_width 25.0``. ``flow/common/global_place.tcl`` keeps 200 um for
  a level that sets none, so the top's chains do not change. The width was chosen by ordering
  route 7's globally placed flops at each width:

.. list-table::
   :header-rows: 1

   * - column width (um)
     - chain wire, all steps (mm)
     - median step (um)
     - ``px_data`` step, median and longest (um)
   * - 200
     - 227
     - 52.6
     - 58.6, 190.9
   * - 50
     - 78
     - 17.9
     - 21.5, 96.7
   * - 30
     - 69
     - 15.2
     - 13.5, 38.0
   * - 25
     - 69
     - 14.5
     - 13.1, 25.4
   * - 20
     - 71
     - 13.9
     - 13.1, 26.2

Steps are Manhattan distances between placed cells.

Results
~~~~~~~

.. code-block:: text

   port diodes beside their cells: 132, cells pushed along their rows: 1485
   stage 5_4_eco: ... setup_wns_ns 0.448 ... hold_wns_ns 0.031 ... cells 32068 ... router_markers 0 antenna_nets 0
   functional paths: SCD checks off on 3578 flops, 4 scan outputs set aside
   200 paths, largest error 21.70% (1.772 ns estimated, 1.456 ns extracted, g_slot[2].u_slot_gate/u_cell/GATE), mean 1.86%
   CHECK-CORRELATION FAIL 32 of 200 paths differ by more than 5.0%

.. list-table::
   :header-rows: 1

   * - figure
     - route 7, ``signoff_part_10``
     - route 8, ``signoff_part_8``
   * - paths over 5%
     - 48 of 200
     - 32 of 200
   * - largest error
     - 32.79% (``bc_out_guide[15]``)
     - 21.70% (``rst_n`` to ``g_slot[2]``)
   * - mean error
     - 3.18%
     - 1.86%
   * - route 7's 200 paths, timed on route 8 with the check's reports
     - 48 over, 32.79%, mean 3.18%
     - 19 over, 21.70%, mean 1.35%
   * - port diodes over 20 um from their cell
     - 120 of 132 (median 49.6 um, longest 88.9 um)
     - 8 of 132 (median 3.8 um, longest 36.4 um)
   * - ``px_data`` register to next SCD
     - median 61.4 um, longest 188.2 um
     - median 14.8 um, longest 26.2 um
   * - chain wire, all steps
     - 231 mm
     - 76 mm
   * - setup WNS after the clock tree, estimated
     - +0.370 ns
     - +0.268 ns
   * - setup and hold WNS after the ECO
     - +0.274 ns, +0.032 ns
     - +0.448 ns, +0.031 ns
   * - router markers, antenna nets after the ECO
     - 0, 0
     - 0, 0
   * - cells after the ECO
     - 32,035
     - 32,068
   * - sign-off setup and hold WNS
     - +0.326 ns, +0.048 ns
     - +0.523 ns, +0.053 ns
   * - wire length at sign-off
     - 1,585,100 um
     - 1,450,400 um
   * - power at sign-off
     - 38.312 mW
     - 38.342 mW

Diode and chain figures are read from each final database. The misses by kind of path, each run
on its own 200 paths ranked on extraction:

.. list-table::
   :header-rows: 1

   * - paths
     - route 7: count, over 5%, worst
     - route 8: count, over 5%, worst
   * - broadcast input to register
     - 15, 15, 32.79%
     - 48, 25, 12.33%
   * - register to ``px_data``
     - 40, 31, 19.74%
     - 17, 5, 10.63%
   * - ``rst_n`` to the clock gate enables
     - 5, 2, 6.40%
     - 5, 2, 21.70%
   * - register to register
     - 10, 0, 1.49%
     - none
   * - register to clock gate enable
     - 2, 0, 1.36%
     - 2, 0, 1.86%
   * - SRAM read to the bank registers
     - 128, 0, 0.07%
     - 128, 0, 0.10%

The outputs now extract faster, so fewer of them rank among the 200 and more inputs do. The check
still fails, and three causes remain.

* The 25 input misses left are 5 to 12% of paths 0.18 to 0.28 ns long, 0.01 to 0.03 ns each.
  Their port nets extract 1.07 to 1.36 times the estimate and their buffers' nets 0.67 to 1.53
  times (``cfg_lambda[13]``: 23.7 and 18.7 fF estimated, 29.8 and 28.6 fF extracted). These nets
  lie in the dense routing at the pin edge.
* On ``rst_n`` to ``g_slot[2]`` the ``sg13g2_o21ai_1`` ``_156_`` at the pin edge drives the net
  ``_003_`` to the slot gate 850 um away, with 1.2 to 1.5 ns of slew. The estimate gives the net
  152.2 fF on route 7 and 153.6 fF on route 8. Route 7's wire extracted at 155.3 fF and route 8's
  at 121.7 fF, so on route 8 the estimate is 0.32 ns slow. The weak cell on a long net turns a difference in routing
  into a large delay error.
* Eight port diodes end 21 to 36 um from their buffers. The antenna stage's legalization moved both
  diodes and buffers to make room for its own 53 diodes. Fixing both in place was not tried.

``signoff_part_8`` ends in SIGNOFF FAIL with 28 checks passed. Only the record check fails, on
the wire length recorded for route 7:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 1.4504e+06, recorded as 1.5849e+06 (within 3.17e+04)

The scan shift check passes on route 8's partition netlist (``CHECK-SCAN PASS dmsc_part: 4
chains``), and so does the stage margin check (``0 of 7579 endpoints lost, worst 0.450 ns at
sign-off``).

Not checked:

* Each change was not built alone, so the split between the two causes is read from the nets only.
* The top was not rebuilt on route 8's views. Its flow does not change, but
  ``flow/common/global_place.tcl`` is an input of its global placement, which therefore reruns.
  Flat timing, idle power and the top's half of the scan check were not run.
* The check's failure case was not run on route 8.
* Route 8 was built at 4 threads, and route 7 of the clean-checkout run at 8.

The change is not in the flow. Adopting it builds the partition and then the whole top again, and
the check would still fail, so it waits for the next clean-checkout run.

Fifth attempt: routes 9 and 10, and release 1.2
-----------------------------------------------

Routes 9 and 10 (records ``dmsc_part_route_9.rst`` and ``dmsc_part_route_10.rst``) adopt trial 8 on
the 264-row outline and fix the causes that its record left, each where it arises:

* Weak cells on long wires: repair holds data slews to 0.6 ns in the repair stage and at global
  route. The reset to the slot gates is now buffered, and ``_156_`` drives 15 fF.
* Port cells moved by legalization: every port's buffer, and an input's diode beside it, is fixed
  next to its pin after global placement (``flow/dmsc_part/ports.tcl``), and the pins spread over the
  whole window at 4 tracks apart. The buffers now lie within 5.3 um of their pins in x, against a
  median of 71 um on route 9.
* The pin corner: with the port cells at the pins, the input nets run straight from pin to buffer
  to register, and no input path misses any more.

.. list-table::
   :header-rows: 1

   * - run
     - paths over 5%
     - largest error
     - mean error
   * - ``dmsc_part_route_7`` (release 1.1)
     - 48
     - 32.79%
     - 3.18%
   * - trial ``dmsc_part_route_8``
     - 32
     - 21.70%
     - 1.86%
   * - ``dmsc_part_route_9``
     - 46
     - 12.16%
     - 2.19%
   * - trial ``dmsc_part_route_10``, ECO's extraction
     - 3
     - 9.44%
     - 0.56%

The three paths left run from ``rst_n`` to the slot gates ``g_slot[0]`` to ``g_slot[2]``, with
the estimate 8.4% to 9.4% slow. No path leaves the 200. The release 1.2 figure is in
``release_1_2.rst``.

A new fit of the signal wire R and C was made on each level and judged on both, with the check's
own ``--extra-tcl`` (partition: the release run's ECO database against its slow extraction; top:
``dmsc_top_route_12`` against ``signoff_top_12``'s slow extraction, with the same check at
``--level dmsc_top``). Each fit is net R and C against the estimate's own horizontal (Metal3) and
vertical (Metal2) Steiner lengths, by least squares over every routed signal net (31,846 in the
partition, 19,072 in the top), with sign-off's capacitance scaling.

.. list-table::
   :header-rows: 1

   * - signal wire RC (ohm/um, fF/um, Metal3 then Metal2)
     - partition: over 5%, largest, mean
     - top: over 5%, largest, mean
   * - kit set-up: 1.543, 0.183; 2.535, 0.169
     - 3, 9.44%, 0.58%
     - 14, 8.54%, 2.37%
   * - fitted on the partition: 1.176, 0.181; 2.476, 0.157
     - 3, 7.33%, 0.42%
     - 42, 11.82%, 3.31%
   * - fitted on the top: 0.746, 0.201; 0.960, 0.200
     - 6, 15.74%, 0.90%
     - 11, 7.97%, 2.41%

Neither fit passes on the other level, nor on its own, so the estimate keeps the kit's values.
Extracted resistance per Steiner um, cuts included, falls with length on both levels (about 9 ohm
under 20 um, 2.5 at 100 to 200 um and 0.8 over 500 um), since long nets run mostly on Metal4 and
Metal5, which the estimate does not use for signals, and the top's wires carry 0.20 to 0.23 fF/um
against the partition's 0.17. No single value a layer serves both. The top's misses run both ways
(13 paths from ``u_merge/read_pointer`` to ``m_axis_tdata``), so no scale would clear them. Via
resistance (2 ohm a cut in the estimate, 20 in extraction) and the clock wires were not varied.
The check's report gives arrivals to 4 significant digits, 10 ps at 10 ns and more, which can move a
1.1 ns path's error by about 1%; no result here is that close to 5%.
