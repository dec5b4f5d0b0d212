# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level after routing, dmsc_top_route_13](runs/dmsc_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for chip integration are in doc/integration.rst, the flow library is described in doc/flow_library.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Release 1.2

Release 1.2 is commit e49c9c2: the design and flow of commit 134a8ee with the figures that its sign-off recorded (runs/signoff.csv) and its pending list, which no stage reads. A fresh clone of 134a8ee beside the locked limits ran `make signoff THREADS=8` from an empty build folder in 2 h 2 min (runs/release_1_2.rst). Its own sign-off runs failed only on the figures recorded for release 1.1, which moved with the new outlines; `signoff run --record` on the same databases wrote the new figures, and on e49c9c2 `signoff run --release` gives SIGNOFF PASS on both levels: the partition (`signoff_part_14`) and the top (`signoff_top_13`) are signed off.
The own checks ran in the same run on its final databases: five pass, and two fail and stand in signoff/pending, the partition's utilization on its placement (54.004% against at most 54.0%) and the placement estimate (3 of 200 paths over 5%).

Both outlines are whole numbers of rows: the partition is 264 rows (2020.32 x 997.92 um) and the top 735 rows (4080.48 x 2778.30 um, 11,336,798 um2), with one empty halo row between each row of partitions and the band, so the die area goal is met. Release 1.1 (commit 40f441b, runs/release_1_1.rst) stays buildable from its commit as the fallback outline.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed after the freeze at commit 812fd8b (guide lane select beside each line buffer, runs/dmsc_top_route_2.rst) and at commit a5b5ab5 (write registers per line buffer, interleaved lanes, registered frame-size compares, runs/rtl_linebuf_channels.rst and runs/rtl_fix_tready.rst). Unless a row names another run, partition figures come from `signoff_part_14` on `dmsc_part_route_11` and top figures from `signoff_top_13` on `dmsc_top_route_13`, both in the clean-checkout run of commit 134a8ee, and own-check figures from the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, `signoff_top_13`, 134a8ee |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, `signoff_top_13`, 134a8ee |
| bench runs on the RTL | all pass | 14 of 14 items | `signoff_top_13`, 134a8ee |
| line and branch coverage, mutants | as locked | coverage and mutant checks pass on both levels | `signoff_part_14`, `signoff_top_13`, 134a8ee |
| gate simulation, netlists | all runs pass | 20 of 20 items on each level | `signoff_part_14`, `signoff_top_13`, 134a8ee |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,344 cells at synthesis | `signoff_part_14`, 134a8ee |
| top's own cells | estimate 12,000 | 13,119 cells at synthesis | `signoff_top_13`, 134a8ee |
| partition outline | whole rows | 2020.32 x 997.92 um, 264 rows (2,016,118 um2, goal at most 2,045,000) | `signoff_part_14`, 134a8ee |
| partition utilization on its placement | 52.0% to 54.0% | 54.00% (528,243 um2 of cells in 978,151 um2 free), 0.004 points over | own floorplan check, 134a8ee |
| partition setup and hold, extracted | 0 ns | +0.221 ns (slow), +0.047 ns (fast) | `signoff_part_14`, 134a8ee |
| partition routing, DRC, LVS, antennas, static drop | clean, 1% drop | all pass, drop 0.042% (VSS), 39.08 mW | `signoff_part_14`, 134a8ee |
| top die area | at most 11,400,000 um2 | 11,336,798 um2 (4080.48 x 2778.30 um, 735 rows, aspect 1.47) | `signoff_top_13`, 134a8ee |
| top utilization on its placement | 50.0% to 52.0% | 50.42% (460,876 um2 of cells in 914,082 um2 free) | own floorplan check, 134a8ee |
| top global route overflow | 0 | 0 | `dmsc_top_route_13`, 134a8ee |
| top detailed route after the ECO and the mend stage | no marker | none after the ECO, 1 antenna net after the ECO and none after the mend stage | `dmsc_top_route_13`, 134a8ee |
| top setup and hold at sign-off, extracted | 0 ns | +1.529 ns (slow), +0.061 ns (fast) | `signoff_top_13`, 134a8ee |
| top routing, LVS, DRC, antennas | clean | all clean | `signoff_top_13`, 134a8ee |
| top clock pin slew at typical | 150 ps | 85.7 ps worst, 0 of 5,220 pins over | `signoff_top_13`, 134a8ee |
| top slew, capacitance and fanout | Liberty limits, fanout 8 | all pass | `signoff_top_13`, 134a8ee |
| static IR drop | 1% partition, 2% top | partition VSS 0.042%, VDD 0.023%; top VDD 1.981% (0.019 points under), VSS 0.140% | `signoff_part_14`, `signoff_top_13`, 134a8ee |
| power on the workload | none | 192.66 mW at typical (partitions 39.08 mW each) | `signoff_top_13`, 134a8ee |
| four-state simulation, control outputs after reset | no unknown | none unknown | own check, 134a8ee |
| scan shift through every chain | all chains | 4 partition and 20 top chains pass on the routed netlists | own check, 134a8ee |
| idle power, standard cells | 15% of full load | 3.48% (5.86 mW idle, 168.61 mW load; typical corner, sign-off's extracted parasitics of the routed levels) | own check, 134a8ee |
| flat timing across the hierarchy | 0 ns | setup +0.937 ns (slow), hold +0.020 ns (fast), both modes pass | own check, 134a8ee |
| estimated against extracted delay, 200 worst paths | 5% | 3 of 200 paths over 5% (largest 9.44%, mean 0.58%; 48 of 200 at release 1.1) | own check, 134a8ee, on `dmsc_part_route_11` |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 (partition), 0 of 13,733 (top) | own check, 134a8ee |

## Status

Closed:
- Specification, interface notes, review table (R1 to R23), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Every interface rule names its bench run; the top's register port and stream benches, with a wrong expectation and a one-line RTL change for each new check, run in CI (`make test-top`).
- Constraints by mode and level, the flow library with its note for new blocks, the CI floorplan and flow checks, each seen to fail on its bad input.
- Both levels are signed off at release 1.2: `signoff run --release` gives SIGNOFF PASS on the partition (`signoff_part_14`) and the top (`signoff_top_13`), on the databases of a clean-checkout `make signoff`, and `make handoff` wrote every view from them (runs/release_1_2.rst).
- Both outlines on whole rows: the top meets its die area goal at 735 rows, routes globally with no overflow and ends its mend stage with no router marker and no antenna net (runs/dmsc_top_route_12.rst, runs/release_1_2.rst); both band edge rails run the full width, and the top's supply sources are written from its final database before sign-off.
- The partition's port buffers and their diodes stand at their pins, which took the placement estimate from 48 to 3 of 200 paths over 5% (runs/dmsc_part_correlation.rst).
- Flat timing across the hierarchy, stage margin on both levels, scan shift on the routed netlists and idle power on the routed levels; `make signoff` runs them on the final databases.
- `make handoff` writes every view from the signed-off databases, with sign-off's SPEF per corner and Liberty models timed on it.

Open (each with its figure in signoff/pending):
- The partition's utilization on its placement is 54.004%, 0.004 points over the upper end of its band (52.0% to 54.0%). The 0.6 ns repair slew, which buffers weak cells on long wires for the placement estimate, added about 16,000 um2 of cells; with that area the most rows that hold 52% would be 268, past the 266 that the top's die area goal allows, so the placed area has to come down (for example by holding the tighter slew only on the weakest drivers).
- Estimate against extraction: 3 of 200 partition paths over 5%, all from `rst_n` to a slot clock gate, where the estimate's Metal2 and Metal3 resistance reads long repeater nets slow; no per-layer fit made on one level passes on the other, so the kit's values stay (runs/dmsc_part_correlation.rst).
- The top's static drop on `VDD` is 1.981%, within 0.02 points of its 2% share, at the north channel's lowest row above the line buffers' halo (release 1.1: 0.139%); the grid's vias to that row were not traced.
- The stricter antenna deck (a driver joined only through a higher metal counts as absent) flags one SRAM input tied low inside each partition at a ratio of 202.7 against 200, within the 220 that may stand; sign-off's antenna check passes.
- The partition is 34% over its cell estimate with every allowed NUM_DIVIDERS.

Both levels are signed off at release 1.2; two own checks fail by the figures above.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level (the partition's beside the top's back end), the own checks and the checksum of every stage's output |
| `make power-sources` | the top's supply sources in signoff/dmsc_top.power.toml, from its final database |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff |

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the routed partition's views, so CI places the partition only, and the top's early sign-off reads its synthesized netlist without the partition's Liberty. A fresh clone of commit f37d20c ran `.ci/run` with an empty HOME in 1,367 s at two threads, while the release run shared the machine.
