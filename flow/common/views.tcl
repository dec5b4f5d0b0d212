source $::env(FLOW_DIR)/common/open.tcl
open_stage $build/3_place.odb

# CONSTRAINTS WITHOUT A DRIVING CELL
# write_timing_model counts the clock port's driving cell into every arc, so the view is written
# from a run-time copy of the SDC without set_driving_cell.
set text [read [open $sdc]]
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set views_sdc $build/views_$corner.sdc
set out [open $views_sdc w]
puts -nonewline $out $text
close $out
set sdc $views_sdc
set free_test_pins 0
read_constraints
estimate_parasitics -placement

# TIMING VIEW
# Before the clock tree, write_timing_model records the propagated latency of the unbuilt tree
# (one clock gate driving every flop, 35 to 44 ns) as min and max clock_tree_path, although the
# clock is ideal, and the top then takes it off every check at the partition. The arcs are found
# with the ideal clock, so those two groups are dropped and the top sees the partition's registers
# at the ideal clock edge, where its port budgets count from.
set raw $build/$level.${corner}_raw.lib
write_timing_model -library_name ${level}_$corner $raw
set lines [split [read [open $raw]] \n]
set kept {}
set dropped 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {![regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend kept $line
    continue
  }
  set group {}
  set depth 0
  while {$i < [llength $lines]} {
    set line [lindex $lines $i]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} break
    incr i
  }
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group \n]]} {
    incr dropped
  } else {
    lappend kept {*}$group
  }
}
set out [open $build/${level}_$corner.lib w]
puts -nonewline $out [join $kept \n]
close $out
puts "views: $dropped clock tree path groups dropped from the $corner view"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
