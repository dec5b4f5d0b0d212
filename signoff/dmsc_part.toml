include = "signoff/dmsc_part.limits.toml"
design = "designs/dmsc_part.json"

[files]
synth = "build/dmsc_part/1_synth.v"
odb = "build/dmsc_part/6_final.odb"
gds = "build/dmsc_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmsc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmsc_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
