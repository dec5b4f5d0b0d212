source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_place.odb
set free_test_pins 0
read_constraints
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $build/3_place.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/3_place.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place.drv.txt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $build/3_place.json w]
puts $out [format {{"level": "%s", "setup_wns_ns": %.3f, "setup_tns_ns": %.3f, "hold_wns_ns": %.3f, "hold_tns_ns": %.3f, "cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f}} \
  $level [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] \
  $cells $cell_area $macro_area $core_area]
close $out

