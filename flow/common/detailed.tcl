# Detailed routing, shared by the route and ECO stages.

# The router writes its markers every ten iterations, or as often as the level's route_report_step
# says. A level that sets route_end_iteration (eco_end_iteration in the ECO) stops the router there
# and keeps the markers left, which the stage's report counts.
proc detailed_route_arguments {stage} {
  set step 10
  if {[info exists ::route_report_step]} { set step $::route_report_step }
  set arguments [list -output_drc $::build/$stage.drc.rpt -output_maze $::build/$stage.maze.log \
    -drc_report_iter_step $step -verbose 1]
  set end [expr {$stage eq "5_4_eco" ? "::eco_end_iteration" : "::route_end_iteration"}]
  if {[info exists $end]} { lappend arguments -droute_end_iter [set $end] }
  return $arguments
}

# Antenna repair on routed wires: diodes, then the router again, up to three rounds or as many as
# the level's antenna_rounds says. Each round repairs once, as the tool asks of wires from the
# detailed router (GRT-0121): a second pass over the same wires could not legalize 4 of its diodes
# at the top (DPL-0036), and the stage was lost.
proc repair_routed_antennas {route_arguments} {
  set rounds 3
  if {[info exists ::antenna_rounds]} { set rounds $::antenna_rounds }
  unset_dont_use sg13g2_antennanp
  set round 0
  while {[check_antennas] && $round < $rounds} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
    incr round
  }
}

# Router markers in the router's report. The router writes the report even when it is clean, so a
# missing report stops the stage.
proc count_router_markers {path} {
  if {![file exists $path]} { error "no router report $path" }
  set markers 0
  set report [open $path]
  foreach line [split [read $report] \n] { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
  close $report
  return $markers
}
