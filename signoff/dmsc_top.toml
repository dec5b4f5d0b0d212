include = "signoff/dmsc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dmsc_top/1_synth.v"
odb = "build/dmsc_top/6_final.odb"
gds = "build/dmsc_top/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Budget of the scan and test ports, which the specification leaves to the design
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
