# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level after routing, dmsc_top_route_11](runs/dmsc_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for chip integration are in doc/integration.rst, the flow library is described in doc/flow_library.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Release 1.1

Release 1.1 is commit 40f441b: a fresh clone of it ran `make signoff` from an empty build folder in 3 h 33 min, with the own checks (runs/release_1_1.rst).
The partition `dmsc_part` is signed off (`signoff_part_11`, SIGNOFF PASS).
The top `dmsc_top` ends in SIGNOFF OPEN (`signoff_top_11`): every check passes except the die area goal, which stands in signoff/pending at 0.12% over, so the design is not signed off.
The own checks ran in the same run on its final databases: five pass and the correlation check fails.
Release 1.0 (commit 5382f63, runs/release_1_0.rst) had left one router short and one antenna net in the top; the mend stage after the ECO closed both.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed after the freeze at commit 812fd8b (guide lane select beside each line buffer, runs/dmsc_top_route_2.rst) and at commit a5b5ab5 (write registers per line buffer, interleaved lanes, registered frame-size compares, runs/rtl_linebuf_channels.rst and runs/rtl_fix_tready.rst). Unless a row names another run, partition figures come from `signoff_part_11` on `dmsc_part_route_7` and top figures from `signoff_top_11` on `dmsc_top_route_11`, both in the clean-checkout run of commit 40f441b, and own-check figures from the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, `signoff_top_11`, 40f441b |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, `signoff_top_11`, 40f441b |
| bench runs on the RTL | all pass | 14 of 14 items | `signoff_top_11`, 40f441b |
| line and branch coverage, mutants | as locked | coverage and mutant checks pass on both levels | `signoff_part_11`, `signoff_top_11`, 40f441b |
| gate simulation, netlists | all runs pass | 20 of 20 items on each level | `signoff_part_11`, `signoff_top_11`, 40f441b |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,163 logic cells | flow synthesis, d90f856 |
| top's own cells | estimate 12,000 | 13,119 cells at synthesis | `signoff_top_11`, 40f441b |
| partition setup and hold, extracted | 0 ns | +0.326 ns (slow), +0.048 ns (fast) | `signoff_part_11`, 40f441b |
| partition routing, DRC, LVS, antennas, static drop | clean, 1% drop | all pass, 38.3 mW | `signoff_part_11`, 40f441b |
| top utilization | 50% | 50.6% at placement (own floorplan check) | `dmsc_top_route_9`, d47aeea (same floorplan) |
| outline aspect | near 3:2 | 1.46 (4080.48 x 2797.20 um) | `signoff_top_11`, 40f441b |
| top die area | at most 11,400,000 um2 | 11,413,919 um2 (740 rows; the 739-row outline did not route globally) | `signoff_top_11`, 40f441b |
| top global route overflow | 0 | 0 | `dmsc_top_route_11`, 40f441b |
| top detailed route after the ECO and the mend stage | no marker | 1 marker after the ECO, none after the mend stage | `dmsc_top_route_11`, 40f441b |
| top setup and hold at sign-off, extracted | 0 ns | +1.652 ns (slow), +0.051 ns (fast) | `signoff_top_11`, 40f441b |
| top routing and LVS | clean | clean | `signoff_top_11`, 40f441b |
| top DRC | clean | clean | `signoff_top_11`, 40f441b |
| top antennas | none | none | `signoff_top_11`, 40f441b |
| top clock pin slew at typical | 150 ps | 109.7 ps worst | `signoff_top_11`, 40f441b |
| top slew, capacitance and fanout | Liberty limits, fanout 8 | all pass (worst capacitance 596.2 fF of 600) | `signoff_top_11`, 40f441b |
| top port registers from their clock's mean | 0.50 ns | 0.153 ns (`clk`), 0.198 ns (`reg_clk`), slow | `signoff_top_11`, 40f441b |
| static IR drop | 1% partition, 2% top | partition passes; top VSS 1.227%, VDD 0.139% | `signoff_part_11`, `signoff_top_11`, 40f441b |
| power on the workload | none | 190.5 mW at typical (partitions 38.3 mW each) | `signoff_top_11`, 40f441b |
| four-state simulation, control outputs after reset | no unknown | none unknown over 530 clocks | own check, 40f441b |
| scan shift through every chain | all chains | 4 partition and 20 top chains pass on the routed netlists | own check, 40f441b |
| idle power, standard cells | 15% of full load | 3.47% (5.76 mW idle, 166.08 mW load; typical corner, sign-off's extracted parasitics of the routed levels) | own check, 40f441b |
| flat timing across the hierarchy | 0 ns | setup +0.939 ns (slow), hold +0.020 ns (fast), both modes pass | own check, 40f441b |
| estimated against extracted delay, 200 worst paths | 5% | 48 of 200 paths over 5% (largest 32.79%, mean 3.18%) | own check, 40f441b, on `dmsc_part_route_7` |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 (partition), 0 of 13,733 (top) | own check, 40f441b |

## Status

Closed:
- Specification, interface notes, review table (R1 to R20), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Every interface rule names its bench run; the top's register port and stream benches, with a wrong expectation and a one-line RTL change for each new check, run in CI (`make test-top`).
- Constraints by mode and level, the flow library with its note for new blocks, the CI floorplan and flow checks, each seen to fail on its bad input.
- The partition `dmsc_part` is signed off, again from a clean checkout (`signoff_part_11`).
- The top's floorplan follows the data flow (centre free of macros, line buffers in pairs at the band's ends, pixel ports on Metal5 over the line buffers) and routes globally without overflow at 740 rows.
- Route 10 closed the static drop (edge rails joined by Metal4 straps), the clock pin slew and clock fanout (far-apart leaves and wide fanouts split after the tree) and the capacitance pin. Route 11's mend stage rerouted the net of the ECO's last router marker and gave the last antenna net a diode, so the top's routing, LVS and antenna checks pass (runs/dmsc_top_route_11.rst).
- Flat timing across the hierarchy, stage margin on both levels, scan shift on the routed netlists and idle power on the routed levels pass; `make signoff` runs them on the final databases.
- `make handoff` writes every view from the signed-off databases, with sign-off's SPEF per corner and Liberty models timed on it.

Open (each with its figure in signoff/pending):
- The die area goal (at most 11,400,000 um2) is the top's only open sign-off item: the 739-row outline did not route globally in ten attempts, and the top is drawn at 740 rows, 0.12% over (runs/dmsc_top_place_5.rst). The plan fixes the die width at 4080.48 um, so no narrower outline was tried.
- Estimate against extraction: 48 of 200 partition paths over 5% on the released partition. A trial with the port diodes beside their cells and narrower scan columns brought it to 32 of 200 and is not yet adopted (runs/dmsc_part_correlation.rst).
- `signoff run --release` passes on the partition and fails on the top, on the die area goal alone (runs/release_1_1.rst).
- The partition is 34% over its cell estimate with every allowed NUM_DIVIDERS.

The partition is signed off; the top is open on the die area goal alone, so the design is not signed off.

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
| `make ci` | the test command: model checks, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition's flow through global placement with its checks and floorplan check, the floorplan checks' failure cases on the partition's database and on written facts of both levels, the top's register port and stream benches with their wrong expectations and changed RTL (`make test-top`), and `signoff --early` on the partition's placed database and on the top's synthesized netlist |
| `make test-top` | the top's register port and stream benches with stand-in and real partitions, each new check's wrong expectations and one-line RTL changes from tests/cases/top |
| `make check-floorplan-top`, `make test-flow-checks-top` | the top's floorplan check and its failure cases on its global placement, which needs the routed partition's views |
| `make dmsc_part`, `make dmsc_top` | each level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff |

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the routed partition's views, so CI places the partition only, and the top's early sign-off reads its synthesized netlist without the partition's Liberty. A run from an empty build folder took 14 minutes (849 s) at two threads, at commit a3eb3de; the CI run of commit 42552c4 took 390 s. `make test-top` joined CI at commit aedb3be, and a fresh clone of commit 7caade7 ran `.ci/run` with an empty HOME in 617 s, `make test-top` included.
