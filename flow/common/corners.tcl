# Stages that mend hold load the slow and the fast corner. open.tcl reads one corner's libraries
# without naming it, which a session with corners refuses (STA-0103): those reads go to the slow
# corner here, and the fast corner's libraries follow. A session of one corner is open.tcl's own.
if {![info exists corners]} { set corners {slow fast} }
if {[llength $corners] == 1} {
  set ::env(CORNER) [lindex $corners 0]
  source $::env(FLOW_DIR)/common/open.tcl
} else {
  define_corners {*}$corners
  rename read_liberty read_liberty_scene
  proc read_liberty {path} { read_liberty_scene -corner slow $path }
  source $::env(FLOW_DIR)/common/open.tcl
  rename read_liberty {}
  rename read_liberty_scene read_liberty
  # The level's setup names its blocks' views for the session's corner, so it is read again for each.
  foreach scene [lrange $corners 1 end] {
    set corner $scene
    source $::env(FLOW_DIR)/$level/setup.tcl
    foreach lib [concat [set ${scene}_libs] $extra_libs] { read_liberty -corner $scene $lib }
  }
  set corner [lindex $corners 0]
  source $::env(FLOW_DIR)/$level/setup.tcl
}

# How far legalization may move a cell after the tree builder or repair placed it
if {![info exists legalize_arguments]} { set legalize_arguments {} }

# STAGE FIGURES
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  return [list $cells $area]
}

# Figures of a stage for the run records, with its worst paths beside them.
proc report_stage {name {extra {}}} {
  global build
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $build/$name.paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/$name.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$name.drv.txt
  lassign [cell_area] cells area
  set figures [list level $::level stage $name \
    setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
    cells $cells cell_area_um2 [format %.1f $area] {*}$extra]
  set items {}
  foreach {key value} $figures {
    lappend items [expr {[string is double -strict $value] ? "\"$key\": $value" : "\"$key\": \"$value\""}]
  }
  set out [open $build/$name.json w]
  puts $out "{[join $items {, }]}"
  close $out
  puts "stage $name: $figures"
}
