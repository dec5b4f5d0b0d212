# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level after routing, dmsc_top_route_16](runs/dmsc_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the notes for chip integration are in doc/integration.rst, the flow library is described in doc/flow_library.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Release 1.5 candidate

Commit fe52565 records the top's figures of a clean-checkout run of commit 7ab9be1 (runs/signoff.csv), which no stage reads. A fresh clone beside the locked limits built both levels from an empty build folder with `make signoff THREADS=8` (runs/release_1_5.rst), and inside that make `signoff run` gives SIGNOFF PASS on the partition (`signoff_part_17`, 30 passed, the kit's extra DRC rules included) and on the top (`signoff_top_16`, 31 passed, its record check included). `signoff run --record` on the top's database wrote the new figures. On commit 77edc7e `signoff run --release` on the same databases gives SIGNOFF PASS on the partition (30 passed) and the top (31 passed). `make handoff` has not been run on them, so the delivered views are still those of release 1.4 (commit 5056a7f, runs/release_1_4.rst), whose GDS breaks the kit's minimum-area rules M2.d and M3.d.
The own checks ran in the same make on its final databases: six of eight pass, the placement estimate (4 of 200 partition paths over 5%) fails and stands in signoff/pending, and `check-drc-extra` was stopped as it started inside the make and ran by hand on the same GDS in two parts, with no marker in any of its 109 tiles. The design is not signed off.

The release 1.5 candidate differs from release 1.4 by the top's grid, whose edge-rail and halo-rail via stacks now carry Metal2 and Metal3 pads of the kit's minimum area (0.70 x 0.21 um along the rail), by the own check `check-drc-extra`, which runs the kit's extra DRC rules on the top's GDS, and by the benches of every allowed NUM_DIVIDERS in CI (`make test-dividers`). The release 1.4 GDS breaks the kit's minimum-area rules M2.d and M3.d at those stacks, which only the extra rules check. The RTL and the partition's inputs are those of release 1.4, and the partition's route 14 repeated its sign-off figures. Both outlines are whole numbers of rows: the partition is 264 rows (2020.32 x 997.92 um) and the top 735 rows (4080.48 x 2778.30 um, 11,336,798 um2).

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed after the freeze at commit 812fd8b (guide lane select beside each line buffer, runs/dmsc_top_route_2.rst), at commit a5b5ab5 (write registers per line buffer, interleaved lanes, registered frame-size compares, runs/rtl_linebuf_channels.rst and runs/rtl_fix_tready.rst), at commit 64ec9d6 (register side on reg_clk edges, assertions off in scan, runs/rtl_fix_reset_crossing.rst) and at commit 5e4922b (requests one edge after the copy, runs/rtl_fix_grant_reset.rst). Unless a row names another run, partition figures come from `signoff_part_17` on `dmsc_part_route_14` and top figures from `signoff_top_16` on `dmsc_top_route_16`, both in the clean-checkout run of commit 7ab9be1, and own-check figures from the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixels per clock across a line | 1.0 | 1.0 | bench `workload`, `signoff_top_16`, 7ab9be1 |
| frames per second at 2048 x 1088 | 35 | 37.7 (90,752 clocks of overhead a frame) | bench `workload`, `signoff_top_16`, 7ab9be1 |
| bench runs on the RTL | all pass | 15 of 15 items (top), 14 of 14 (partition) | `signoff_top_16`, `signoff_part_17`, 7ab9be1 |
| line and branch coverage, mutants | as locked | coverage and mutant checks pass on both levels | `signoff_part_17`, `signoff_top_16`, 7ab9be1 |
| gate simulation, netlists | all runs pass | 22 of 22 items on each level | `signoff_part_17`, `signoff_top_16`, 7ab9be1 |
| register side across both resets, timed | no split decision, no mixed set | 0 of 7 x 507 sweep points fail (50 of 507 in `grant` on the RTL before 5e4922b) | `make test-reset-race`, 4f16227 |
| partition cells (NUM_DIVIDERS 4) | estimate 18,000 | 24,230 cells at synthesis | `signoff_part_17`, 7ab9be1 |
| top's own cells | estimate 12,000 | 13,155 cells at synthesis | `signoff_top_16`, 7ab9be1 |
| partition outline | whole rows | 2020.32 x 997.92 um, 264 rows (2,016,118 um2, goal at most 2,045,000) | `signoff_part_17`, 7ab9be1 |
| partition utilization on its placement | 52.0% to 54.0% | 53.27% (521,058 um2 of cells in 978,151 um2 free) | own floorplan check, 7ab9be1 |
| partition setup and hold, extracted | 0 ns | +0.456 ns (slow), +0.047 ns (fast) | `signoff_part_17`, 7ab9be1 |
| partition routing, DRC, LVS, antennas, static drop | clean, 1% drop | all pass, the kit's extra DRC rules included in the make's run, drop 0.035% (VSS), 38.78 mW | `signoff_part_17`, 7ab9be1 |
| top die area | at most 11,400,000 um2 | 11,336,798 um2 (4080.48 x 2778.30 um, 735 rows, aspect 1.47) | `signoff_top_16`, 7ab9be1 |
| top utilization on its placement | 50.0% to 52.0% | 50.47% (461,333 um2 of cells in 914,082 um2 free) | own floorplan check, 7ab9be1 |
| top global route overflow | 0 | 0 | `dmsc_top_route_16`, 7ab9be1 |
| top detailed route after the ECO and the mend stage | no marker | none after the ECO, 6 antenna nets after the ECO and none after the mend stage | `dmsc_top_route_16`, 7ab9be1 |
| top setup and hold at sign-off, extracted | 0 ns | +1.608 ns (slow), +0.054 ns (fast) | `signoff_top_16`, 7ab9be1 |
| top routing, LVS, DRC (the kit's main rules), antennas | clean | all clean | `signoff_top_16`, 7ab9be1 |
| top GDS against the kit's extra DRC rules | no marker | no marker in 109 tiles (4.2 mm2; each partition's inside is left to its own sign-off, which has these rules), run by hand in two parts | own check `check-drc-extra`, 7ab9be1 (runs/check_drc_extra_dmsc_top.txt) |
| top clock pin slew at typical | 150 ps | 93.7 ps worst, 0 of 5,226 pins over | `signoff_top_16`, 7ab9be1 |
| top slew, capacitance and fanout | Liberty limits, fanout 8 | all pass | `signoff_top_16`, 7ab9be1 |
| static IR drop | 1% partition, 2% top | partition VSS 0.035%, VDD 0.025%; top VDD 0.169%, VSS 0.144% | `signoff_part_17`, `signoff_top_16`, 7ab9be1 |
| power on the workload | none | 191.70 mW at typical (partitions 38.78 mW each) | `signoff_top_16`, 7ab9be1 |
| four-state simulation, control outputs after reset | no unknown | none unknown (530 core and 151 register clocks) | own check, 7ab9be1 |
| scan shift through every chain | all chains | 4 partition and 20 top chains pass on the routed netlists | own check, 7ab9be1 |
| idle power, standard cells | 15% of full load | 3.46% (5.78 mW idle, 167.11 mW load; typical corner, sign-off's extracted parasitics of the routed levels) | own check, 7ab9be1 |
| flat timing across the hierarchy | 0 ns | setup +0.917 ns (slow), hold +0.026 ns (fast), both modes pass | own check, 7ab9be1 |
| estimated against extracted delay, 200 worst paths | 5% | 4 of 200 paths over 5% (largest 6.25%, mean 0.64%) | own check, 7ab9be1, on `dmsc_part_route_14` |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 (partition), 0 of 13,744 (top) | own check, 7ab9be1 |

## Status

Closed:
- Specification, interface notes, review table (R1 to R23), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Every interface rule names its bench run; the top's register port and stream benches, with a wrong expectation and a one-line RTL change for each new check, run in CI (`make test-top`).
- The register side decides every grant and start on `reg_clk` edges, and its requests leave one edge after the copy, so a register reset at the granting edge sends nothing: a timed simulation of the register side, placed with its own clock tree, sweeps both resets across the clock edges, with `clk` at its rated period where the register reset meets an idle handshake, and runs in CI (`make test-reset-race`); the bench run `scan_entry` enters shift mode in mid-frame with the RTL assertions on.
- Constraints by mode and level, the flow library with its note for new blocks, the CI floorplan and flow checks (the partition's utilization band on its placement included), each seen to fail on its bad input.
- Both levels passed `signoff run --release` at release 1.4 (`signoff_part_16`, `signoff_top_15`), and `make handoff` wrote every view from those runs (runs/release_1_4.rst). On the release 1.5 candidate both levels pass `signoff run` inside the clean-checkout `make signoff` (`signoff_part_17`, `signoff_top_16`) and `signoff run --release` at 77edc7e; its hand-off is open (below).
- The hand-off SDCs propagate the clocks; `make handoff` reads each in a fresh OpenSTA session with the delivered netlist and stops if a clock stays ideal, and sees the flow's own SDC fail that check.
- Both outlines on whole rows, the die area goal met, both utilization bands met on the final placements, and every channel rail of the top strapped to the grid (top `VDD` drop 0.169% on the release 1.5 candidate, 1.981% at release 1.2).
- Flat timing across the hierarchy, stage margin on both levels, scan shift on the routed netlists and idle power on the routed levels; `make signoff` runs them on the final databases.
- The top's edge-rail and halo-rail via stacks carry Metal2 and Metal3 pads of the kit's minimum area. The top's sign-off runs the kit's main DRC rules only, and the own check `check-drc-extra` runs the extra rules on the top's GDS in tiles, with each partition checked 40 um in from its edge and its inside left to the partition's own sign-off run, which has the extra rules. It fails on the release 1.4 stack, put back on the new GDS (M2.d and M3.d at 37.44, 1001.70 um), and CI builds no GDS, so only `make signoff` runs it.
- The partition bench and the top's stream bench run with NUM_DIVIDERS 1, 2 and 4 in CI (`make test-dividers`), and both fail on a one-line change of the pipelined divider that only NUM_DIVIDERS 1 builds.

Open:
- The hand-off of the release 1.5 candidate: both levels pass `signoff run --release` on the databases of the clean-checkout run of 7ab9be1 (at commit 77edc7e), but `make handoff` has not been run on them. Until it is, the delivered views are release 1.4's, whose top GDS breaks M2.d and M3.d at the edge-rail via stacks.

Open (with its figure in signoff/pending):
- Estimate against extraction: 4 of 200 partition paths over 5% (largest 6.25%), the three from `rst_n` to a slot clock gate, where the estimate reads the repeaters' loads high, and one 0.16 ns input path 9 ps apart; no per-layer fit made on one level passes on the other, so the kit's values stay; the same four paths on partition route 14 (runs/release_1_5.rst, runs/dmsc_part_correlation.rst).

Weaknesses, not in the pending list:
- The partition's ECO stage kept the wires of 32,127 and 32,123 unchanged nets in release 1.3's two runs, of 32,126 in release 1.4's and of 32,127 in the release 1.5 candidate's, each from an equal detailed route, with equal timing and markers, so that stage does not repeat exactly; not traced (runs/release_1_4.rst).
- The stricter antenna deck (a driver joined only through a higher metal counts as absent) reports two gates on release 1.4's top GDS at cumulative ratios of 200.9 and 204.1 against 200, within the 220 that may stand, one inside a partition (as at release 1.3) and one in the top; their nets were not traced, and the deck has not been run on the release 1.5 candidate's GDS (runs/release_1_4.rst).
- No sweep of `make test-reset-race` ends with a request that was raised and then not captured, the STATUS handshake is simulated across a register reset only, and its sweep has been seen to fail on a wrong reset value only, not on a race (runs/rtl_fix_grant_reset.rst).
- The partition is 34% over its cell estimate with every allowed NUM_DIVIDERS.
- `check-drc-extra` checks the top's own TopMetal2 straps and their vias over each partition's inside only where they cross the 40 um edge strips, and the kit's extra rules have not been run on the top's GDS in one piece. Rules that reach past the tiles' 30 um halo (LBE, Pad) concern layers that the design does not draw.
- Flat timing across the hierarchy leaves +0.026 ns of hold at the fast corner on the release 1.5 candidate (+0.008 ns at release 1.4), against +0.054 ns at the top's own sign-off (runs/release_1_5.rst).

Both levels passed `signoff run --release` at release 1.4, whose top GDS breaks the kit's M2.d and M3.d rules, and both pass `signoff run --release` on the release 1.5 candidate, whose hand-off has not been run. The design is not signed off while those are open and the estimate-against-extraction check fails.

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
| `make ci` | the test command: model checks, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition's flow through global placement with its checks, the partition placed and the top synthesized, the partition's floorplan check on its placement (utilization band included), the floorplan checks' failure cases on the partition's databases and on written facts of both levels, the top's register port and stream benches with their wrong expectations and changed RTL (`make test-top`), the partition bench and the top's stream bench with NUM_DIVIDERS 1, 2 and 4 and a changed pipelined divider (`make test-dividers`), the register side's timed reset sweeps (`make test-reset-race`), and `signoff --early` on the partition's placed database and on the top's synthesized netlist |
| `make test-reset-race` | the register side synthesized, placed with its own clock tree and simulated with its delays while each reset asserts across a clock edge, a register reset also across the edges that grant an APPLY or start a STATUS clear with `clk` at its rated period, with four changed copies of the RTL that must fail |
| `make test-top` | the top's register port and stream benches with stand-in and real partitions, each new check's wrong expectations and one-line RTL changes from tests/cases/top |
| `make test-dividers` | the partition bench and the top's stream bench with the partitions on copies of the RTL with each allowed NUM_DIVIDERS (1, 2 and 4), and the one-line RTL changes of tests/cases/dividers, each of which must fail the benches it names |
| `make check-floorplan-top`, `make test-flow-checks-top` | the top's floorplan check and its failure cases on its global placement, which needs the routed partition's views |
| `make dmsc_part`, `make dmsc_top` | each level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level (the partition's beside the top's back end), the own checks and the checksum of every stage's output |
| `make check-drc-extra`, `make test-check-drc-extra` | the kit's extra DRC rules on the top's signed-off GDS in tiles, THREADS at a time (about two hours of wall time at six, 40,000 s of deck time on top route 16), and the check's bad case, a window round one edge-rail via stack with its pads taken away |
| `make power-sources` | the top's supply sources in signoff/dmsc_top.power.toml, from its final database |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff, the SDCs written with the clocks propagated and checked so in a fresh OpenSTA session |

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the routed partition's views, so CI places the partition only, and the top's early sign-off reads its synthesized netlist without the partition's Liberty. A fresh clone of commit 203d36c ran `.ci/run` with an empty HOME in 2,871 s at two threads while the release run shared the machine, `make test-dividers` taking 17 minutes of it; the commits after 203d36c change the top's grid script, the own checks, the documents and the run records, none of which CI runs.
