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
    return
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [concat $macro_lefs $extra_lefs] { read_lef $lef }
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

# Cells added by repair and placement join the supply nets here.
proc write_stage {name} {
  global_connect
  write_db $::build/$name.odb
}
