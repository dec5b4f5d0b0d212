include = ["signoff/dmsc_top.limits.toml", "signoff/dmsc_top.verify.toml"]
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
# trial run on the top's GDS had not ended after two hours.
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

# Written by flow/power_sources.tcl from the top's power grid: both ends of each TopMetal2 strap
[power]
sources.VDD = [
  ["TopMetal2", 5.00, 2745.00],
  ["TopMetal2", 4075.48, 2745.00],
  ["TopMetal2", 5.00, 2695.00],
  ["TopMetal2", 4075.48, 2695.00],
  ["TopMetal2", 5.00, 2645.00],
  ["TopMetal2", 4075.48, 2645.00],
  ["TopMetal2", 5.00, 2595.00],
  ["TopMetal2", 4075.48, 2595.00],
  ["TopMetal2", 5.00, 2545.00],
  ["TopMetal2", 4075.48, 2545.00],
  ["TopMetal2", 5.00, 2495.00],
  ["TopMetal2", 4075.48, 2495.00],
  ["TopMetal2", 5.00, 2445.00],
  ["TopMetal2", 4075.48, 2445.00],
  ["TopMetal2", 5.00, 2395.00],
  ["TopMetal2", 4075.48, 2395.00],
  ["TopMetal2", 5.00, 2345.00],
  ["TopMetal2", 4075.48, 2345.00],
  ["TopMetal2", 5.00, 2295.00],
  ["TopMetal2", 4075.48, 2295.00],
  ["TopMetal2", 5.00, 2245.00],
  ["TopMetal2", 4075.48, 2245.00],
  ["TopMetal2", 5.00, 2195.00],
  ["TopMetal2", 4075.48, 2195.00],
  ["TopMetal2", 5.00, 2145.00],
  ["TopMetal2", 4075.48, 2145.00],
  ["TopMetal2", 5.00, 2095.00],
  ["TopMetal2", 4075.48, 2095.00],
  ["TopMetal2", 5.00, 2045.00],
  ["TopMetal2", 4075.48, 2045.00],
  ["TopMetal2", 5.00, 1995.00],
  ["TopMetal2", 4075.48, 1995.00],
  ["TopMetal2", 5.00, 1945.00],
  ["TopMetal2", 4075.48, 1945.00],
  ["TopMetal2", 5.00, 1895.00],
  ["TopMetal2", 4075.48, 1895.00],
  ["TopMetal2", 5.00, 1845.00],
  ["TopMetal2", 4075.48, 1845.00],
  ["TopMetal2", 5.00, 1795.00],
  ["TopMetal2", 4075.48, 1795.00],
  ["TopMetal2", 5.00, 1745.00],
  ["TopMetal2", 4075.48, 1745.00],
  ["TopMetal2", 5.00, 1695.00],
  ["TopMetal2", 4075.48, 1695.00],
  ["TopMetal2", 5.00, 1645.00],
  ["TopMetal2", 4075.48, 1645.00],
  ["TopMetal2", 5.00, 1595.00],
  ["TopMetal2", 4075.48, 1595.00],
  ["TopMetal2", 5.00, 1545.00],
  ["TopMetal2", 4075.48, 1545.00],
  ["TopMetal2", 5.00, 1495.00],
  ["TopMetal2", 4075.48, 1495.00],
  ["TopMetal2", 5.00, 1445.00],
  ["TopMetal2", 4075.48, 1445.00],
  ["TopMetal2", 5.00, 1395.00],
  ["TopMetal2", 4075.48, 1395.00],
  ["TopMetal2", 5.00, 1345.00],
  ["TopMetal2", 4075.48, 1345.00],
  ["TopMetal2", 5.00, 1295.00],
  ["TopMetal2", 4075.48, 1295.00],
  ["TopMetal2", 5.00, 1245.00],
  ["TopMetal2", 4075.48, 1245.00],
  ["TopMetal2", 5.00, 1195.00],
  ["TopMetal2", 4075.48, 1195.00],
  ["TopMetal2", 5.00, 1145.00],
  ["TopMetal2", 4075.48, 1145.00],
  ["TopMetal2", 5.00, 1095.00],
  ["TopMetal2", 4075.48, 1095.00],
  ["TopMetal2", 5.00, 1045.00],
  ["TopMetal2", 4075.48, 1045.00],
  ["TopMetal2", 5.00, 995.00],
  ["TopMetal2", 4075.48, 995.00],
  ["TopMetal2", 5.00, 945.00],
  ["TopMetal2", 4075.48, 945.00],
  ["TopMetal2", 5.00, 895.00],
  ["TopMetal2", 4075.48, 895.00],
  ["TopMetal2", 5.00, 845.00],
  ["TopMetal2", 4075.48, 845.00],
  ["TopMetal2", 5.00, 795.00],
  ["TopMetal2", 4075.48, 795.00],
  ["TopMetal2", 5.00, 745.00],
  ["TopMetal2", 4075.48, 745.00],
  ["TopMetal2", 5.00, 695.00],
  ["TopMetal2", 4075.48, 695.00],
  ["TopMetal2", 5.00, 645.00],
  ["TopMetal2", 4075.48, 645.00],
  ["TopMetal2", 5.00, 595.00],
  ["TopMetal2", 4075.48, 595.00],
  ["TopMetal2", 5.00, 545.00],
  ["TopMetal2", 4075.48, 545.00],
  ["TopMetal2", 5.00, 495.00],
  ["TopMetal2", 4075.48, 495.00],
  ["TopMetal2", 5.00, 445.00],
  ["TopMetal2", 4075.48, 445.00],
  ["TopMetal2", 5.00, 395.00],
  ["TopMetal2", 4075.48, 395.00],
  ["TopMetal2", 5.00, 345.00],
  ["TopMetal2", 4075.48, 345.00],
  ["TopMetal2", 5.00, 295.00],
  ["TopMetal2", 4075.48, 295.00],
  ["TopMetal2", 5.00, 245.00],
  ["TopMetal2", 4075.48, 245.00],
  ["TopMetal2", 5.00, 195.00],
  ["TopMetal2", 4075.48, 195.00],
  ["TopMetal2", 5.00, 145.00],
  ["TopMetal2", 4075.48, 145.00],
  ["TopMetal2", 5.00, 95.00],
  ["TopMetal2", 4075.48, 95.00],
  ["TopMetal2", 5.00, 45.00],
  ["TopMetal2", 4075.48, 45.00],
]
sources.VSS = [
  ["TopMetal2", 5.00, 2770.00],
  ["TopMetal2", 4075.48, 2770.00],
  ["TopMetal2", 5.00, 2720.00],
  ["TopMetal2", 4075.48, 2720.00],
  ["TopMetal2", 5.00, 2670.00],
  ["TopMetal2", 4075.48, 2670.00],
  ["TopMetal2", 5.00, 2620.00],
  ["TopMetal2", 4075.48, 2620.00],
  ["TopMetal2", 5.00, 2570.00],
  ["TopMetal2", 4075.48, 2570.00],
  ["TopMetal2", 5.00, 2520.00],
  ["TopMetal2", 4075.48, 2520.00],
  ["TopMetal2", 5.00, 2470.00],
  ["TopMetal2", 4075.48, 2470.00],
  ["TopMetal2", 5.00, 2420.00],
  ["TopMetal2", 4075.48, 2420.00],
  ["TopMetal2", 5.00, 2370.00],
  ["TopMetal2", 4075.48, 2370.00],
  ["TopMetal2", 5.00, 2320.00],
  ["TopMetal2", 4075.48, 2320.00],
  ["TopMetal2", 5.00, 2270.00],
  ["TopMetal2", 4075.48, 2270.00],
  ["TopMetal2", 5.00, 2220.00],
  ["TopMetal2", 4075.48, 2220.00],
  ["TopMetal2", 5.00, 2170.00],
  ["TopMetal2", 4075.48, 2170.00],
  ["TopMetal2", 5.00, 2120.00],
  ["TopMetal2", 4075.48, 2120.00],
  ["TopMetal2", 5.00, 2070.00],
  ["TopMetal2", 4075.48, 2070.00],
  ["TopMetal2", 5.00, 2020.00],
  ["TopMetal2", 4075.48, 2020.00],
  ["TopMetal2", 5.00, 1970.00],
  ["TopMetal2", 4075.48, 1970.00],
  ["TopMetal2", 5.00, 1920.00],
  ["TopMetal2", 4075.48, 1920.00],
  ["TopMetal2", 5.00, 1870.00],
  ["TopMetal2", 4075.48, 1870.00],
  ["TopMetal2", 5.00, 1820.00],
  ["TopMetal2", 4075.48, 1820.00],
  ["TopMetal2", 5.00, 1770.00],
  ["TopMetal2", 4075.48, 1770.00],
  ["TopMetal2", 5.00, 1720.00],
  ["TopMetal2", 4075.48, 1720.00],
  ["TopMetal2", 5.00, 1670.00],
  ["TopMetal2", 4075.48, 1670.00],
  ["TopMetal2", 5.00, 1620.00],
  ["TopMetal2", 4075.48, 1620.00],
  ["TopMetal2", 5.00, 1570.00],
  ["TopMetal2", 4075.48, 1570.00],
  ["TopMetal2", 5.00, 1520.00],
  ["TopMetal2", 4075.48, 1520.00],
  ["TopMetal2", 5.00, 1470.00],
  ["TopMetal2", 4075.48, 1470.00],
  ["TopMetal2", 5.00, 1420.00],
  ["TopMetal2", 4075.48, 1420.00],
  ["TopMetal2", 5.00, 1370.00],
  ["TopMetal2", 4075.48, 1370.00],
  ["TopMetal2", 5.00, 1320.00],
  ["TopMetal2", 4075.48, 1320.00],
  ["TopMetal2", 5.00, 1270.00],
  ["TopMetal2", 4075.48, 1270.00],
  ["TopMetal2", 5.00, 1220.00],
  ["TopMetal2", 4075.48, 1220.00],
  ["TopMetal2", 5.00, 1170.00],
  ["TopMetal2", 4075.48, 1170.00],
  ["TopMetal2", 5.00, 1120.00],
  ["TopMetal2", 4075.48, 1120.00],
  ["TopMetal2", 5.00, 1070.00],
  ["TopMetal2", 4075.48, 1070.00],
  ["TopMetal2", 5.00, 1020.00],
  ["TopMetal2", 4075.48, 1020.00],
  ["TopMetal2", 5.00, 970.00],
  ["TopMetal2", 4075.48, 970.00],
  ["TopMetal2", 5.00, 920.00],
  ["TopMetal2", 4075.48, 920.00],
  ["TopMetal2", 5.00, 870.00],
  ["TopMetal2", 4075.48, 870.00],
  ["TopMetal2", 5.00, 820.00],
  ["TopMetal2", 4075.48, 820.00],
  ["TopMetal2", 5.00, 770.00],
  ["TopMetal2", 4075.48, 770.00],
  ["TopMetal2", 5.00, 720.00],
  ["TopMetal2", 4075.48, 720.00],
  ["TopMetal2", 5.00, 670.00],
  ["TopMetal2", 4075.48, 670.00],
  ["TopMetal2", 5.00, 620.00],
  ["TopMetal2", 4075.48, 620.00],
  ["TopMetal2", 5.00, 570.00],
  ["TopMetal2", 4075.48, 570.00],
  ["TopMetal2", 5.00, 520.00],
  ["TopMetal2", 4075.48, 520.00],
  ["TopMetal2", 5.00, 470.00],
  ["TopMetal2", 4075.48, 470.00],
  ["TopMetal2", 5.00, 420.00],
  ["TopMetal2", 4075.48, 420.00],
  ["TopMetal2", 5.00, 370.00],
  ["TopMetal2", 4075.48, 370.00],
  ["TopMetal2", 5.00, 320.00],
  ["TopMetal2", 4075.48, 320.00],
  ["TopMetal2", 5.00, 270.00],
  ["TopMetal2", 4075.48, 270.00],
  ["TopMetal2", 5.00, 220.00],
  ["TopMetal2", 4075.48, 220.00],
  ["TopMetal2", 5.00, 170.00],
  ["TopMetal2", 4075.48, 170.00],
  ["TopMetal2", 5.00, 120.00],
  ["TopMetal2", 4075.48, 120.00],
  ["TopMetal2", 5.00, 70.00],
  ["TopMetal2", 4075.48, 70.00],
  ["TopMetal2", 5.00, 20.00],
  ["TopMetal2", 4075.48, 20.00],
]
