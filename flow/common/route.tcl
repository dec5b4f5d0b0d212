source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/detailed.tcl
set step $::env(STEP)
set ::clock_tree_built 1

proc route_incremental {} {
  global_route -start_incremental
  detailed_placement {*}$::legalize_arguments
  global_route -end_incremental -congestion_report_file $::build/5_1_grt.incremental.rpt
}

# Hold is mended with delay cells alone, so that no drive strength is spent where only delay is wanted.
proc repair_hold {} {
  set_dont_use [get_lib_cells sg13g2_buf_*]
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin 0.03 -max_utilization $::backend_utilization
  unset_dont_use [get_lib_cells sg13g2_buf_*]
  set_dont_use $::dont_use
}

if {$step eq "global"} {
  open_stage $build/4_cts.odb
  read_constraints
  set slew_margin [repair_slew_limit]
  set_dont_use $dont_use

  source $::env(FLOW_DIR)/$level/diodes.tcl
  puts "boundary diodes $diodes"

  # A level with plain channels keeps the repairs below off the nets of the channels' buffers
  # (channels.tcl). The marks are cleared before the database is written.
  set kept_nets {}
  if {[file exists $::env(FLOW_DIR)/$level/channels.tcl]} {
    source $::env(FLOW_DIR)/$level/channels.tcl
    set kept_nets [channel_nets]
    foreach net $kept_nets { $net setDoNotTouch 1 }
    puts "nets of channel buffers kept from repair: [llength $kept_nets]"
  }
  detailed_placement {*}$::legalize_arguments
  if {[info exists mirror_after_legalize] && $mirror_after_legalize} { optimize_mirroring }
  global_connect

  # ROUTING RESOURCES
  # Metal2 carries the pin access and Metal3 the most short wires, so the router keeps more of
  # them free; this shortens detailed routing.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  if {[info exists route_adjustments]} {
    dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
  }

  # Global routing stops with an error on overflow, and the stage then fails with its congestion
  # report written.
  set critical_nets {}
  if {[info exists route_critical_nets]} { set critical_nets [list -critical_nets_percentage $route_critical_nets] }
  global_route -congestion_report_file $build/5_1_grt.congestion.rpt -congestion_iterations 50 -verbose {*}$critical_nets
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # REPAIR ON ROUTED WIRES
  repair_design -slew_margin $slew_margin -cap_margin 20
  route_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $::backend_utilization
  route_incremental
  estimate_parasitics -global_routing
  repair_hold
  route_incremental
  estimate_parasitics -global_routing

  # SETUP AFTER HOLD
  # A delay cell that legalization moves far from its net, as into the top's spine, can make the
  # incremental route lengthen that net by millimetres. A level that sets setup_after_hold
  # repairs setup once more.
  if {[info exists setup_after_hold] && $setup_after_hold} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $::backend_utilization
    route_incremental
    estimate_parasitics -global_routing
  }
  foreach net $kept_nets { $net setDoNotTouch 0 }
  report_stage 5_1_grt [list overflow 0 boundary_diodes $diodes]
  write_stage 5_1_grt

  # JUDGEMENT
  # Detailed routing starts only from a routed database with setup nearly met.
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$wns < -0.05} { error "setup WNS $wns ns at global route: fix before detailed routing" }
}

if {$step eq "detailed"} {
  open_stage $build/5_2_antenna.odb
  read_constraints
  set route_arguments [detailed_route_arguments 5_3_route]
  detailed_route {*}$route_arguments
  repair_routed_antennas $route_arguments
  set antenna_nets [check_antennas -report_file $build/5_3_route.antenna.rpt]

  set markers [count_router_markers $build/5_3_route.drc.rpt]

  # The extraction below drops the router's patches, so the database is written first.
  write_stage 5_3_route
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/5_3_route.spef
  read_spef $build/5_3_route.spef
  report_stage 5_3_route [list router_markers $markers antenna_nets $antenna_nets]
}
