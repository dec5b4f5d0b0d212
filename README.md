# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level after routing, dmsc_top_route_9](runs/dmsc_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed after the freeze at commit 812fd8b (guide lane select beside each line buffer, runs/dmsc_top_route_2.rst) and at commit a5b5ab5 (write registers per line buffer, interleaved lanes, registered frame-size compares, runs/rtl_linebuf_channels.rst and runs/rtl_fix_tready.rst). The partition's routed database is `dmsc_part_route_7`: route 6's detailed route with the ECO of commit 3a88305, which routes only its changed nets and times repair with sign-off's capacitance per corner; its sign-off `signoff_part_7` ends in SIGNOFF PASS (runs/dmsc_part_route_7.rst, runs/signoff_dmsc_part.txt). The top's routed database is `dmsc_top_route_9`, the 740-row floorplan with a macro-free centre, built with the flow of commit d47aeea on those partition views (runs/dmsc_top_place_5.rst, runs/dmsc_top_route_9.rst); its sign-off `signoff_top_9` ends in SIGNOFF FAIL (runs/signoff_dmsc_top.txt). Figures of the top below are route 9's unless they name another run; rows that name route 8b or earlier (first floorplan, 770 rows) were not run again on route 9. The flow of this commit is that of d47aeea for both levels: it rebuilds `dmsc_part_route_7` to the same database (checked by checksum) and `dmsc_top_route_9`.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, 812fd8b |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, 812fd8b |
| bench runs on the RTL | all pass | 14 of 14 items | `signoff_top_9`, d47aeea |
| line and branch coverage | 90% | partition 99.5% and 99.3%; top 100% and 100% with two exclusions | `signoff_part_6` and `signoff --only coverage` on the top, 812fd8b |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 30 of 30, 16 of 20; top 27 of 30, 18 of 20 | `signoff_part_6` and `signoff --only mutants` on the top, 812fd8b |
| gate simulation, partition netlists | all runs pass | 20 of 20 items | `signoff_part_6`, 812fd8b |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,163 logic cells | flow synthesis, d90f856 |
| top's own cells | estimate 12,000 | 13,057 logic cells | flow synthesis, a5b5ab5 |
| partition setup slack, slow corner, extracted | 0 ns | +0.326 ns | `signoff_part_7`, 3a88305 |
| partition hold slack, fast corner | 0 ns | +0.048 ns | `signoff_part_7`, 3a88305 |
| partition clock slew at typical | 150 ps | 103.1 ps | `signoff_part_6`, 812fd8b |
| partition DRC and LVS | clean | 0 violations, LVS clean | `signoff_part_7`, 3a88305 |
| partition power and static drop | 1% drop | 38.3 mW, passes | `signoff_part_7`, 3a88305 |
| four-state simulation, control outputs after reset | no unknown | none unknown over 530 clocks | own check on synthesized netlists, 812fd8b |
| scan shift through every chain | all chains | 4 partition and 20 top chains pass | own check on placed netlists, 812fd8b; top again on `dmsc_top_route_7` |
| partition utilization | 52% | 52.6% at placement | `dmsc_part_place_4` |
| top utilization | 50% | 50.6% at placement (own floorplan check) | `dmsc_top_route_9`, d47aeea |
| outline aspect | near 3:2 | 1.46 (4080.48 x 2797.20 um) | `dmsc_top_route_9`, d47aeea |
| top die area | at most 11,400,000 um2 | 11,413,919 um2 (740 rows; the 739-row outline did not route globally) | `signoff_top_9`, d47aeea |
| top setup and hold after the clock tree, estimated | 0 ns | +1.679 ns, +0.035 ns | `dmsc_top_route_9`, d47aeea |
| top port registers from their clock's mean, final tree | 0.50 ns | every port register within 0.50 ns; the report fails on one clock pin's slew (165 ps at typical) | own clock report, `dmsc_top_route_9`, d47aeea |
| top global route overflow | 0 | 0 | `dmsc_top_route_9`, d47aeea |
| top setup and hold after global route and repair | 0 ns | +1.453 ns, +0.036 ns | `dmsc_top_route_9`, d47aeea |
| top detailed route | no violation | 0 markers after the route stage and after the ECO; 52 antenna nets | `dmsc_top_route_9`, d47aeea |
| top setup and hold after the ECO, extracted by the flow, sign-off's capacitance scaling | 0 ns | +1.610 ns, +0.017 ns | `dmsc_top_route_9`, d47aeea |
| top setup and hold at sign-off, extracted | 0 ns | +1.723 ns (slow), +0.050 ns (fast) | `signoff_top_9`, d47aeea |
| top routing, DRC and LVS at sign-off | clean | clean | `signoff_top_9`, d47aeea |
| top antennas at sign-off | none | 52 nets | `signoff_top_9`, d47aeea |
| top clock pin slew at typical | 150 ps | 164.56 ps on one pin | `signoff_top_9`, d47aeea |
| top power on the workload, and static drop | 2% drop | 190.4 mW at typical, VSS 3.636% (fails), VDD passes | `signoff_top_9`, d47aeea |
| flat timing across the hierarchy | 0 ns | setup -0.634 ns (slow), hold -0.350 ns (fast) | own check on `signoff_top_8b` and `signoff_part_6n` |
| top partition clock pins, final tree | capture with the broadcast | pins 1.535 to 1.611 ns, capture 3.737 to 3.813 ns against a clk register mean of 4.236 ns (slow) | own clock report, `dmsc_top_route_8b`, a771c15 |
| idle power, standard cells | 15% of full load | 2.18% (2.07 mW idle, 95.11 mW load, estimate: typical corner, placement parasitics) | own check at 450e26e on the placed levels of `dmsc_part_route_6` and `dmsc_top_route_3` |
| estimated against extracted delay, 200 worst paths | 5% | 39 of 200 paths over 5% (mean 2.78%), ranked on extraction in the functional mode | own check on `dmsc_part_route_6`, f8d5d8c |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 | own check on `dmsc_part_route_6` |
| static IR drop | 1% partition, 2% top | partition passes (0.035% in `signoff_part_6`), top 3.636% (VSS, fails) | `signoff_part_7`, `signoff_top_9` |

## Status

Closed:
- Specification, interface notes, review table (R1 to R20), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Constraints by mode and level, the flow library through placement on both levels, the CI floorplan and flow checks, each seen to fail on its bad input (the top's seven cases again on route 9's placement, runs/flow_checks.rst).
- The partition `dmsc_part` is signed off: `signoff_part_7` on `dmsc_part_route_7` ends in SIGNOFF PASS (30 checks passed).
- The ECO routes only the nets that it changes, keeping every other wire and the clock nets, and times repair at the slow and fast corners with sign-off's 1.12 and 0.88 on extracted capacitance (commit 3a88305).
- The top's floorplan follows the data flow: a centre free of macros holds the top's logic, the line buffers stand in pairs at the band's ends, the pixel ports ride Metal5 over the line buffers. At 740 rows it routes globally with no overflow, and route 9's detailed route and ECO leave no router marker. Sign-off `signoff_top_9` reads setup +1.723 ns and hold +0.050 ns and finds routing, DRC and LVS clean (those checks fail only on their stale pending rows, now removed), and passes 21 checks: lock, design, size, structure, placement, parasitics, corners, grid, equivalence, crossings, bench, constrained, exceptions, SDC, coverage, macros, gate simulation, power, RTL, mutants and levels.
- Every surviving mutant of both draws is analysed in tb/runs.rst.

Open (each with its figure in signoff/pending):
- The top is not signed off. `signoff_top_9` fails on static drop (VSS 3.636% against 2%, at the west end of the north logic channel, cause not yet read), on 52 antenna nets, on one clock pin's slew at typical (164.56 ps), on one pin's capacitance (608.4 fF against 600), on one ECO clock buffer's fanout (16 against 8) and on the die area goal.
- The die area goal (at most 11,400,000 um2): the 739-row outline that it allows did not route globally in ten attempts (best 31 gcells over capacity in its 7-row north channel); the top is drawn at 740 rows, 11,413,919 um2, 0.12% over (runs/dmsc_top_place_5.rst).
- Tried and not in the flow: the ECO's clock buffers in groups of at most 8 loads along x (for the slew and fanout misses) made the partition's database differ and its GDS lack 83 Metal5 shapes (`signoff_part_7b`, cause not found), so it was taken out again; antenna repair on routed wires in the top's ECO (one round of diodes, a trial outside the flow) left 7 of 52 nets by the flow's own check, not yet signed off (runs/dmsc_top_route_9.rst).
- Flat timing across the hierarchy, the correlation and stage margin checks on the top, idle power and the scan shift check have not been run on route 9; their last figures are route 8b's or the partition's route 6 (correlation: 39 of 200 paths over 5%).
- The hand-off views and the integration notes' figures still come from route 8b and route 6.
- The partition is 34% over its cell estimate with every allowed NUM_DIVIDERS.

The partition is signed off; the top, and so the design, is not.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking bench `dmsc_tb` and its runs |
| model/ | the bit-exact Python reference model |
| tests/ | vector generator, generated vectors in tests/cases/, unit benches, own checks |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl and Python flow library and the generated technology set-up |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures and report excerpts |
| doc/ | specification, interface notes and review table |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with its built-in SystemVerilog reader, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition's flow through global placement with its checks and floorplan check, the floorplan checks' failure cases on the partition's database and on written facts of both levels, and `signoff --early` on the partition's placed database and on the top's synthesized netlist |
| `make check-floorplan-top`, `make test-flow-checks-top` | the top's floorplan check and its failure cases on its global placement, which needs the routed partition's views |
| `make dmsc_part`, `make dmsc_top` | each level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff |

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the routed partition's views, so CI places the partition only, and the top's early sign-off reads its synthesized netlist without the partition's Liberty. A run from an empty build folder took 14 minutes (849 s) at two threads, at commit a3eb3de; the CI run of commit 42552c4 took 390 s.
