source $::env(TECH_DIR)/tech.tcl
set corner $::env(CORNER)

# DESIGN
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dmsc_top

# PARASITICS
# Each partition instance takes the partition's own extraction under its path.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach instance [get_cells -filter "ref_name == dmsc_part" *] {
  read_spef -path [get_full_name $instance] $::env(PART_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# REPORTS
set out [open $::env(OUT) w]
puts $out "partitions [llength [get_cells -filter "ref_name == dmsc_part" *]]"
puts $out "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $out "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $out "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $out
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(OUT).setup
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(OUT).hold
