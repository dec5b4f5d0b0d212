source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/5_5_mend.odb

# FILL
# Plain fill cells only: decap cells placed after routing break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
