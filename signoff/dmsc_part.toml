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

# The bench runs the partition inside the whole top, whose line buffers are these
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses reset synchronizers, and the partition has none; its RTL reads the port only to switch off the assertions, which synthesis removes, and the port keeps the partition's test interface equal to the top's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Budgets of the ports that the top's broadcast launch and merge registers face
[[timing.port]]
name = "*"
input_ns = [0.2, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10
