# Honiton-DMSC

Honiton-DMSC is the snapshot-mosaic demosaic engine of a hyperspectral inspection camera SoC, built on IHP SG13G2.
It takes one 16-bit sample of a 4x4 filter mosaic per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, at 87.5 MHz.
The top `dmsc_top` applies a gain per band, forms a 5x5 guide image and holds eight 1024x64 line buffers, and four instances of the hardened partition `dmsc_part` run guided residual interpolation for four bands each, with two 2048x64 banks apiece.

![Top level at placement](runs/dmsc_top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review findings with the run that covers each are in doc/design_review.rst.

## Results

Figures name the run that made them. "Frozen RTL" is commit d90f856; the top's RTL changed once after the freeze, at commit 812fd8b, to select the guide lane beside each line buffer (runs/dmsc_top_route_2.rst). The routed partition `dmsc_part_route_6` was built from the frozen partition RTL with the flow of commit 812fd8b, and its sign-off runs are `signoff_part_6`, `signoff_part_6r` and `signoff_part_6f`, the last of which ends in SIGNOFF PASS (runs/dmsc_part_route_6.rst). The partition was built again from its files on a new machine and came out to the same figures; its sign-off run there, `signoff_part_6n`, also ends in SIGNOFF PASS. The top's runs `dmsc_top_route_3` to `dmsc_top_route_7` used the flows of commits d3cd7bb, ec14d6c, f31f475, a358e82 to d586921, and 29097c7 to 8b23012 on the same partition views (runs/dmsc_top_route_3.rst to runs/dmsc_top_route_7.rst). The top's sign-off runs `signoff_top_7r` (RTL checks) and `signoff_top_7` (every other check, DRC in a run of its own) read route 7 with the settings of commit 01c4276. Routes 8 and 8b ran the ECO again on route 7's detailed route with the flows of commits df8813a and a771c15 (runs/dmsc_top_route_8.rst), and `signoff_top_8` and `signoff_top_8b` ran every check on each in one run. Route 8b's database is the one that the flow of a771c15 rebuilds, and the figures of the top below are route 8b's unless they name another run. From commit a5b5ab5 on, the top's RTL and flow draw a new floorplan at the outline of the die area goal (runs/dmsc_top_place_4.rst), which has not yet routed, so route 8b stays the top's routed database; the flow of this commit does not rebuild it.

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
| scan shift through every chain | all chains | 4 partition and 20 top chains pass | own check on placed netlists, 812fd8b; top again on `dmsc_top_route_7` |
| partition utilization | 52% | 52.6% at placement | `dmsc_part_place_4` |
| top utilization | 50% | 33.9% at placement | `dmsc_top_route_3`, d3cd7bb |
| outline aspect | near 3:2 | 1.40 (4080.48 x 2910.60 um) | `dmsc_top_route_3`, d3cd7bb |
| top setup and hold after the clock tree, estimated | 0 ns | +1.123 ns, -0.045 ns | `dmsc_top_route_7`, 29097c7 to 8b23012 |
| top port registers from their clock's mean, final tree | 0.50 ns | 1.341 ns (`clk`, `u_core_reset/first_stage_reg`), 0.162 ns (`reg_clk`) at the slow corner; sign-off's clocks check passes the port registers | own clock report, `dmsc_top_route_8b`, a771c15 |
| top global route overflow | 0 | 0 (4.36 m of wire) | `dmsc_top_route_7`, 29097c7 to 8b23012 |
| top setup and hold after global route and repair | 0 ns | +0.420 ns, -0.293 ns (left to the ECO) | `dmsc_top_route_7`, 29097c7 to 8b23012 |
| top detailed route | no violation | 43 markers after the ECO's iteration 20 (88 after the route stage's iteration 12, in route 7), 99 antenna nets | `dmsc_top_route_8b`, a771c15 |
| top setup and hold after the ECO, extracted by the flow | 0 ns | +0.106 ns, -0.401 ns | `dmsc_top_route_8b`, a771c15 |
| top setup and hold at sign-off, extracted | 0 ns | -0.465 ns (slow, 1 endpoint), -0.292 ns (fast, 50 endpoints); route 8 -0.395 ns and -0.166 ns | `signoff_top_8b` on `dmsc_top_route_8b`, a771c15 |
| top power on the workload, and static drop | 2% drop | 198.4 mW at typical, VSS 1.737%, VDD 0.174% | `signoff_top_8b` on `dmsc_top_route_8b`, a771c15 |
| flat timing across the hierarchy | 0 ns | setup -0.634 ns (slow), hold -0.350 ns (fast) | own check on `signoff_top_8b` and `signoff_part_6n` |
| top partition clock pins, final tree | capture with the broadcast | pins 1.535 to 1.611 ns, capture 3.737 to 3.813 ns against a clk register mean of 4.236 ns (slow) | own clock report, `dmsc_top_route_8b`, a771c15 |
| idle power, standard cells | 15% of full load | 2.18% (2.07 mW idle, 95.11 mW load, estimate: typical corner, placement parasitics) | own check at 450e26e on the placed levels of `dmsc_part_route_6` and `dmsc_top_route_3` |
| estimated against extracted delay, 200 worst paths | 5% | 39 of 200 paths over 5% (mean 2.78%), ranked on extraction in the functional mode | own check on `dmsc_part_route_6`, f8d5d8c |
| stage margin against sign-off | no endpoint lost | 0 of 7,579 | own check on `dmsc_part_route_6` |
| static IR drop | 1% partition, 2% top | partition 0.035%, top 1.737% (VSS) | `signoff_part_6`, `signoff_top_8b` |

## Status

Closed:
- Specification, interface notes, review table (R1 to R17), reference model, full-size RTL of both levels and the self-checking bench, with mutants and coverage in CI.
- Constraints by mode and level, the flow library through placement on both levels, the CI floorplan and flow checks, each seen to fail on its bad input.
- The partition `dmsc_part` is signed off: its full sign-off run `signoff_part_6f` on `dmsc_part_route_6` ends in SIGNOFF PASS (29 checks passed, runs/signoff_dmsc_part.txt). The run before it, `signoff_part_6r`, failed only on three figures missing from runs/signoff.csv, which were then recorded.
- Scan shift through the chains of both levels, the four-state simulation, the stage margin and the idle power check pass.
- Both levels have a routed database and GDS. The top's sign-off command has run every check, in both modes and at all three corners, in one run on route 8 and on route 8b (`signoff_top_8` and `signoff_top_8b`, both SIGNOFF OPEN, runs/signoff_dmsc_top.txt), and flat timing across the hierarchy has run on it. 23 checks pass on the top, among them bench, coverage, mutants, goals, structure, equivalence, the RTL check, gate simulation, power, static drop, crossings, grid, macros, placement and levels.
- Every surviving mutant of both draws is analysed in tb/runs.rst.
- RTL freeze is declared at commit d90f856. The one change since, the guide lane select at commit 812fd8b, has its reason in runs/dmsc_top_route_2.rst.

Open (each with its figure in signoff/pending):
- The top's new floorplan (centre free of macros, line buffers in pairs at the band's ends, 739 rows for the die area goal) does not route yet. Three attempts overflowed at global route (28,257, 33,498 and 11,268); the congestion report names tie nets that legalization pushed across the band as the worst, and the flow of this commit moves them back beside their loads, untried at global route (runs/dmsc_top_place_4.rst). Its RTL changes (write registers beside each line buffer, interleaved lanes, registered frame-size compares) and the scan lockup latches pass bench, coverage, mutants and equivalence (runs/rtl_linebuf_channels.rst, runs/rtl_fix_tready.rst), but have not been routed or signed off.
- The ECO that routes only its changed nets and times with sign-off's scaled extraction is still a trial outside the flow.
- The top is routed but not signed off. Routes 8 and 8b (runs/dmsc_top_route_8.rst) ran the ECO again on route 7's detailed route: its new nets are now timed with estimated wires and it mends setup on the extracted wires, and in route 8b its router keeps off Metal4 over the line buffers and runs to iteration 20. Sign-off `signoff_top_8b` fails on setup (-0.465 ns, one endpoint from `u_seq/in_frame_reg` to `s_axis_tready`), hold (-0.292 ns at the fast corner, 50 endpoints, mostly scan paths between clock branches), routing (26 shorts), DRC (5 markers in M2.b, M4.b and M4.e), LVS (6 shorts), antennas (99 nets), slew and capacitance at the line buffers' pins and on `u_cfg_cdc/active[40]`, and clock pin slew (five pins, 259 ps at typical). Flat timing across the hierarchy reads setup -0.634 ns and hold -0.350 ns. Route 8, with 12 router iterations, timed better (-0.395 ns and -0.166 ns) and routed worse (108 shorts). The router's markers lie at both ends of the spine, on the line buffers' write data and address nets, which repair buffers along Steiner lines over the line buffers so that each net crosses the band a second time (a trial with one buffer per row removed that crossing but piled its buffers at the spine's ends and routed worse, so it is not in the flow); the ECO's full reroute moves every path after repair, and sign-off times the slow and fast corners with 1.12 and 0.88 times the extracted capacitance where the flow takes it as extracted.
- The strict copy of the kit's antenna deck (which counts a driver joined only by a higher metal as no diode) found 1,597 markers of rule Ant.b on route 7's GDS, on Metal2 to TopMetal2; their ratios were not read, and it was not run on route 8 or 8b.
- The top's standard-cell utilization is 33.9% against 50%, because of the deeper band.
- The outline's aspect is 1.40, at the edge of the floorplan check, which the review finding R12 calls not near 3:2.
- The top's clock report of route 8b's final tree fails on one port register, `u_core_reset/first_stage_reg`, 1.341 ns after the `clk` mean at the slow corner, and on clock pin slew (265 ps at typical). The sign-off clocks check passes the port registers and fails on that slew.
- The correlation target fails on route 6 (39 of 200 paths over 5%, at the partition's output and broadcast input pins, runs/dmsc_part_correlation.rst).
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

`.ci/run` installs what the checks import and calls `make ci`. The top's placement reads the routed partition's views, so CI places the partition only, and the top's early sign-off reads its synthesized netlist without the partition's Liberty. A run from an empty build folder took 14 minutes (849 s) at two threads, at commit a3eb3de.
