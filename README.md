# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level at placement](runs/dmsc_top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed once after the freeze, at commit 812fd8b, to select the guide lane beside each line buffer (runs/dmsc_top_route_2.rst). The routed partition `dmsc_part_route_6` was built from the frozen partition RTL with the flow of commit 812fd8b, and its sign-off runs are `signoff_part_6`, `signoff_part_6r` and `signoff_part_6f`, the last of which ends in SIGNOFF PASS (runs/dmsc_part_route_6.rst). The top's runs `dmsc_top_route_3` to `dmsc_top_route_6` used the flows of commits d3cd7bb, ec14d6c, f31f475 and a358e82 to d586921 on the same partition views (runs/dmsc_top_route_3.rst to runs/dmsc_top_route_6.rst); the top's sign-off run `signoff_top_6` read route 6's GDS streamed again by the script of commit 3a0b477, with the settings of that commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, 812fd8b |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, 812fd8b |
| bench runs on the RTL | all pass | 10 of 10 | `signoff_part_6`, 812fd8b |
| line and branch coverage | 90% | partition 99.5% and 99.3%; top 100% and 100% with two exclusions | `signoff_part_6` and `signoff --only coverage` on the top, 812fd8b |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 30 of 30, 16 of 20; top 27 of 30, 18 of 20 | `signoff_part_6` and `signoff --only mutants` on the top, 812fd8b |
| gate simulation, partition netlists | all runs pass | 20 of 20 items | `signoff_part_6`, 812fd8b |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,163 logic cells | flow synthesis, d90f856 |
| top's own cells | estimate 12,000 | 12,240 logic cells | flow synthesis, 812fd8b |
| partition setup slack, slow corner, extracted | 0 ns | +0.413 ns | `signoff_part_6`, 812fd8b |
| partition hold slack, fast corner | 0 ns | +0.033 ns | `signoff_part_6`, 812fd8b |
| partition clock slew at typical | 150 ps | 103.1 ps | `signoff_part_6`, 812fd8b |
| partition DRC and LVS | clean | 0 violations, LVS clean | `signoff_part_6`, 812fd8b |
| partition power and static drop | 1% drop | 38.3 mW, 0.035% | `signoff_part_6`, 812fd8b |
| four-state simulation, control outputs after reset | no unknown | none unknown over 530 clocks | own check on synthesized netlists, 812fd8b |
| scan shift through every chain | all chains | 4 partition and 20 top chains pass | own check on placed netlists, 812fd8b |
| partition utilization | 52% | 52.6% at placement | `dmsc_part_place_4` |
| top utilization | 50% | 33.9% at placement | `dmsc_top_route_3`, d3cd7bb |
| outline aspect | near 3:2 | 1.40 (4080.48 x 2910.60 um) | `dmsc_top_route_3`, d3cd7bb |
| top setup and hold after the clock tree, estimated | 0 ns | +0.630 ns, -0.000 ns | `dmsc_top_route_6`, a358e82 to 03a3837 |
| top port registers from their clock's mean, placed tree, estimated | 0.50 ns | 0.283 ns (`clk`), 0.152 ns (`reg_clk`) at the slow corner | own clock report, `dmsc_top_route_6`, a358e82 to 03a3837 |
| top global route overflow | 0 | 0 | `dmsc_top_route_6`, a358e82 to 03a3837 |
| top setup and hold after global route and repair | 0 ns | +1.014 ns, -0.198 ns (left to the ECO) | `dmsc_top_route_6`, a358e82 to 03a3837 |
| top detailed route | no violation | 20 markers after the ECO's iteration 12 (112 after the route stage's), 92 antenna nets | `dmsc_top_route_6`, d586921 |
| top setup and hold after the ECO, extracted by the flow | 0 ns | -0.575 ns, -0.224 ns | `dmsc_top_route_6`, d586921 |
| top setup and hold at sign-off, extracted | 0 ns | -1.160 ns (slow), -0.164 ns (fast) | `signoff_top_6` on `dmsc_top_route_6`, 3a0b477 |
| flat timing across the hierarchy | 0 ns | setup -1.389 ns (slow), hold -0.219 ns (fast) | own check on `signoff_top_6` and `signoff_part_6f` |
| top partition clock pins, final tree | capture with the broadcast | pins 1.666 to 1.722 ns, capture 3.868 to 3.924 ns against a clk register mean of 4.232 ns (slow) | own clock report, `dmsc_top_route_6`, d586921 |
| idle power, standard cells | 15% of full load | 2.18% (2.07 mW idle, 95.11 mW load, estimate: typical corner, placement parasitics) | own check at 450e26e on the placed levels of `dmsc_part_route_6` and `dmsc_top_route_3` |
| estimated against extracted delay, 200 worst paths | 5% | 52 of 200 paths over 5% (mean 3.43%) | own check on `dmsc_part_route_6` |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 | own check on `dmsc_part_route_6` |
| static IR drop | 1% partition, 2% top | partition 0.035%, top not measured | `signoff_part_6` |

## Status

Closed:
- Specification, interface notes, review table (R1 to R17), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Constraints by mode and level, the flow library through placement on both levels, the CI floorplan and flow checks, each seen to fail on its bad input.
- The partition `dmsc_part` is signed off: its full sign-off run `signoff_part_6f` on `dmsc_part_route_6` ends in SIGNOFF PASS (29 checks passed, runs/signoff_dmsc_part.txt). The run before it, `signoff_part_6r`, failed only on three figures missing from runs/signoff.csv, which were then recorded.
- Scan shift through the chains of both levels, the four-state simulation, the stage margin and the idle power check pass.
- Both levels have a routed database and GDS. The top's sign-off command has run on route 6 with every check but DRC, in both modes and at all three corners (`signoff_top_6`, runs/signoff_dmsc_top.txt), and flat timing across the hierarchy has run on it; the top's clock-domain crossings are listed and its check passes.
- Every surviving mutant of both draws is analysed in tb/runs.rst.
- RTL freeze is declared at commit d90f856. The one change since, the guide lane select at commit 812fd8b, has its reason in runs/dmsc_top_route_2.rst.

Open (each with its figure in signoff/pending):
- The top is routed but not signed off. Route 6 (runs/dmsc_top_route_6.rst, flow of commits a358e82 to d586921) spread the output pins over the east edge, moved each clock gate to the centre of its sinks and kept repair off the plain channels' nets. It reached GDS with 20 router markers after the ECO, setup -0.575 ns and hold -0.224 ns on the stage's extraction, and 92 antenna nets. Its sign-off run `signoff_top_6` (all checks but DRC) fails; the misses are in signoff/pending with their figures. Two faults it found are fixed in the flow but not yet in a routed top: the written netlist tied each of 49 buffered output ports to its inside net by an assign (loops, two drivers, and no gate simulation, power or equivalence on the final netlist; commit 29097c7), and the GDS placed the three mirrored partitions wrongly (commit 3a0b477, GDS streamed again). Flat timing across the hierarchy reads setup -1.389 ns and hold -0.219 ns. The last markers lie where broadcast nets cross a south line buffer's Metal4 supply stripes; their cause is not found.
- No DRC of the top's final GDS was run: a DRC run on a trial GDS of the route stage had not ended after two hours and was stopped.
- The top's standard-cell utilization is 33.9% against 50%, because of the deeper band.
- The outline's aspect is 1.40, at the edge of the floorplan check, which the review finding R12 calls not near 3:2.
- The top's clock report fails: on the placed tree of route 6 on estimated clock slew (673 ps at `u_cfg_cdc/_271_/CLK` at typical), and on the final tree on slew and on one port register 0.501 ns from the `clk` mean at the fast corner. The sign-off clocks check reads 0.833 ns on `u_seq/fifo[1][3]_reg` at the slow corner.
- The strict antenna deck was not run on the top's GDS.
- The correlation target fails on route 6 (52 of 200 paths over 5%, on short port and scan paths).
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
| `make ci` | the test command: model checks, `signoff --only lock,design,bench,mutants` on the top, the partition's flow through global placement with its checks, the floorplan checks and their failure cases, and `signoff --early` on both placed levels |
| `make dmsc_part`, `make dmsc_top` | each level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff |

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the views of the routed partition, so CI builds the partition's back end too. That took 45 minutes at 8 threads from an empty build folder, and CI's run of commit fee9cec took 53 minutes, more than the 20 minutes aimed at.
