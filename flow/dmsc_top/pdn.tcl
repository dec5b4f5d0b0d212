# CORE GRID
# Rails on Metal1, TopMetal1 straps over the band, and TopMetal2 straps across the whole die whose
# ends at the west and east edges are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $core_straps width] -pitch [dict get $core_straps pitch] \
  -offset [dict get $core_straps offset] -spacing [dict get $core_straps spacing]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 20.0 -spacing 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are TopMetal1 straps; the top's TopMetal2 straps cross them.
define_pdn_grid -name partitions -macro -cells dmsc_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# LINE BUFFERS
# Their supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name line_buffers -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid line_buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid line_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffers -layers {Metal5 TopMetal1}
