# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level at placement](runs/dmsc_top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856. The routed partition `dmsc_part_route_5` was built from the frozen RTL with the flow of commit 64b68d5, and its sign-off run is `signoff_part_5` (runs/dmsc_part_route_5.rst).

| target | limit | measured | run, RTL commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, d90f856 |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, d90f856 |
| bench runs on the RTL | all pass | 10 of 10, in 30 s | `signoff --only bench`, d90f856 |
| line and branch coverage | 90% | 100% and 100% with two exclusions (99.8% and 99.1% without) | `signoff --only coverage`, d90f856 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants`, d90f856 |
| gate simulation, synthesized netlists | all runs from 3 random starts and all ones | 10 of 10 on each level | `signoff --only gatesim`, d90f856 |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,163 logic cells | flow synthesis, d90f856 |
| top's own cells | estimate 12,000 | 12,001 logic cells | flow synthesis, d90f856 |
| partition setup slack, slow corner, extracted | 0 ns | +0.328 ns | `signoff_part_5`, d90f856 |
| partition hold slack, fast corner | 0 ns | +0.035 ns | `signoff_part_5`, d90f856 |
| partition DRC and LVS | clean | 0 markers, LVS clean | `signoff_part_5`, d90f856 |
| partition gate simulation, power, static drop | all runs pass, 1% drop | pass, 38.3 mW, 0.035% | `signoff_part_5`, d90f856 |
| four-state simulation, control outputs after reset | no unknown | none unknown over 530 clocks | own check on synthesized netlists, d90f856 |
| partition clock slew at typical | 150 ps | 150.66 ps at one of 3,578 pins | `signoff_part_5`, d90f856 |
| partition utilization | 52% | 52.6% at placement | `dmsc_part_place_4` |
| top utilization | 50% | 48.0% at placement | `dmsc_top_place_3` |
| outline aspect | near 3:2 | 1.45 (4080.48 x 2823.66 um) | `dmsc_top_place_3` |
| placed slow-corner WNS | -0.57 ns or better | partition +1.281 ns, top +0.952 ns | `dmsc_part_place_4`, `dmsc_top_place_3` |
| idle power | 15% of full load | not measured (an estimate of 2.7% from RTL activity only) | own check, not run to the end |
| estimated against extracted delay, 200 worst paths | 5% | 57 of 200 paths over 5% | own check on `dmsc_part_route_3` |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 | own check on `dmsc_part_route_3` |
| static IR drop | 1% partition, 2% top | partition 0.035%, top not measured | `signoff_part_5`, d90f856 |

## Status

Closed:
- Specification, interface notes, review table (R1 to R17), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Constraints by mode and level, the flow library through placement on both levels, the CI floorplan and flow checks, each seen to fail on its bad input.
- The partition's back end to GDS and views from the frozen RTL, and a full sign-off run of it (`signoff_part_5`) that passes every check but one clock pin's slew, with its figures in runs/signoff.csv.
- The four-state simulation passes on the frozen RTL's netlists.
- RTL freeze is declared at commit d90f856. A later RTL change needs a reason from a report, a review or a failing test, recorded in runs/.

Open (each with its figure in signoff/pending):
- The partition misses the clock slew limit at one pin by 0.66 ps at the typical corner.
- The top's back end was built on views of a partition from RTL before the freeze and must be rerun on the views of `dmsc_part_route_5`.
- The top does not route: global routing overflows by 104,475 over the middle and east line buffers and the partitions' edges (runs/dmsc_top_route_1.rst), which needs a floorplan change. Its clock tree balances the four partition clock pins within 2 ps at the slow corner, but its own registers spread over 3.03 ns.
- The top's sign-off, flat timing across the hierarchy, idle power and IR drop have not run on a current layout.
- The correlation target failed on route 3 (57 of 200 paths over 5%) and was not rerun on route 5, nor was idle power.
- The partition is 34% over its cell estimate with every allowed NUM_DIVIDERS, and the top is at 48% utilization with an aspect of 1.45.

The design is not signed off.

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

`.ci/run` installs what the checks import and calls `make ci`. From an empty build folder `make ci` took 28 minutes on this machine, more than the 20 aimed at, because the top's placement reads the views of the routed partition, so CI builds the partition's back end too.
