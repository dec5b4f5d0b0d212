source $::env(TECH_DIR)/tech.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Stages time the slow corner. A timing view is written in a session of its own for each corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(FLOW_DIR)/$level/setup.tcl

# LIBRARIES
foreach lib [concat [set ${corner}_libs] $extra_libs] { read_liberty $lib }

# Open the previous stage's database, or start from the tech and cell views.
proc open_stage {database} {
  global tech_lef cell_lef macro_lefs extra_lefs
  if {[string match *.odb $database]} {
    read_db $database
  } else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $macro_lefs $extra_lefs] { read_lef $lef }
  }
  set ::kit_layer_rc [layer_rc_values]
}

# Constraints and wire estimates as every stage after synthesis reads them. The flow leaves the
# test pins free, so that repair buffers the scan enable and sees the shift paths; reports and
# checks read the mode as written.
set free_test_pins 1
proc read_constraints {} {
  global sdc free_test_pins
  read_sdc $sdc
  if {$free_test_pins} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  source $::env(TECH_DIR)/rc.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set signal [dict get $::levels $::level signal]
    set clock [dict get $::levels $::level clock]
    set_routing_layers -signal [join $signal -] -clock [join $clock -]
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# A level may hold repair to a slew below the kit's limit (its setup.tcl says why). Only the repair
# stages set it: in global placement the timing-driven mode keeps its virtual buffers, and there the
# tighter limit cost the partition 3% of cell area. The proc returns repair's slew margin in percent:
# the level's own slew is already the target that its setup.tcl derives, so it takes none, and the
# kit's limit keeps 20%.
proc repair_slew_limit {} {
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
    return 0
  }
  return 20
}

# Cells added by repair and placement join the supply nets here.
# set_layer_rc writes the estimate's wire RC into the technology of the open database. The values
# that the database held when it was opened, the kit's own from its LEF, are put back for the write,
# so that no saved database carries the estimate's values in place of the kit's.
proc write_stage {name} {
  global_connect
  set estimate [layer_rc_values]
  restore_layer_rc $::kit_layer_rc
  write_db $::build/$name.odb
  restore_layer_rc $estimate
}

# Each layer's resistance, capacitance and edge capacitance in the open technology
proc layer_rc_values {} {
  set values {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    lappend values [list $layer [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
  return $values
}
proc restore_layer_rc {values} {
  foreach entry $values {
    lassign $entry layer resistance capacitance edge
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
    $layer setEdgeCapacitance $edge
  }
}
