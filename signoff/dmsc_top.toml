# The [power] sources are written from the final database by the flow before sign-off
# (flow/power_sources.tcl, make power-sources).
include = ["signoff/dmsc_top.limits.toml", "signoff/dmsc_top.verify.toml", "signoff/dmsc_top.power.toml"]
design = "design.json"
patience = 4

# The partition's own sign-off run, which the levels and decks checks read
[vars]
part_run = "build/signoff/dmsc_part"

[files]
synth = "build/dmsc_top/1_synth.v"
odb = "build/dmsc_top/6_final.odb"
gds = "build/dmsc_top/6_final.gds"

# The kit's main rules only, as a release of over 10,000 cells runs them. With the extra rules a
# trial run on the top's GDS had not ended after two hours; the own check check-drc-extra runs
# them on the top's GDS in tiles (tests/checks.mk).
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dmsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmsc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "dmsc_part"
lef = "build/dmsc_part/dmsc_part.lef"
gds = "build/dmsc_part/6_final.gds"
lib = { slow = "build/dmsc_part/dmsc_part_slow.lib", typical = "build/dmsc_part/dmsc_part_typ.lib", fast = "build/dmsc_part/dmsc_part_fast.lib" }
report = "$part_run/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Lockup latches that the stitching puts where a chain passes from one clock branch to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock branch along a chain; each opens while the clock of the flop that feeds it is low, so shift hold does not depend on the skew between the gated and ungated trees, and only SCD pins read them"

# Budget of the scan and test ports, which the specification leaves to the design
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
