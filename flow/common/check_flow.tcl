source $::env(FLOW_DIR)/common/open.tcl
open_stage $::env(DATABASE)

# Supply and keep-out checks need cells on rows, so a global placement is legalized in this session only.
detailed_placement

# A bad case from the tests changes the database here.
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
puts "flow-check sdc [file normalize $sdc]"
set free_test_pins 0
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# check_setup says nothing when every endpoint is constrained, so the count is written either way.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
puts -nonewline $report
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
puts "flow-check unconstrained_endpoints $unconstrained"

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($manufacturing_grid * $dbu)}]
set die [$block getDieArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "off the manufacturing grid" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  foreach fault $faults { puts "flow-check macro [$inst getName] $fault" }
  if {[llength $faults]} { incr illegal }
}
puts "flow-check illegal_macros $illegal"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      puts "flow-check supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      incr unconnected
    }
  }
}
puts "flow-check unconnected_supplies $unconnected"

set grid_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "flow-check grid [$net getName] $message"
    incr grid_faults
  }
}
puts "flow-check power_grid_faults $grid_faults"
puts "flow-check done"
