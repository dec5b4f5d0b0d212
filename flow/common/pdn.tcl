source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
# A level may check its grid's own shapes once they are built (its pdn.tcl says what).
if {[llength [info procs check_edge_rails]]} { check_edge_rails }
write_stage 2_3_pdn
