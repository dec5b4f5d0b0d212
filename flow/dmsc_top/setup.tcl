set sdc $::env(SDC)
set views $::env(BUILD_DIR)/../dmsc_part
set extra_libs [list $views/dmsc_part_$corner.lib]
set extra_lefs [list $views/dmsc_part.lef]
set scan_chains 4
set scan_domains {clk 3 reg_clk 1}
set place_density 0.55

# Repair counts the partitions and line buffers in, 89% of the core. 94% stops it at about 56% of
# the free area.
set max_utilization 94
