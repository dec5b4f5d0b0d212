# CORE GRID
# Rails on Metal1 and straps on TopMetal1, which are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 25.0 -spacing 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -voltage_domains CORE -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
