source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/detailed.tcl
open_stage $build/5_3_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# ROUTED WIRES
# The ECO keeps every routed wire whose net it leaves as it was (its cells, pins and places), the
# clock nets' above all, and routes only the others. A full reroute moved every path after repair
# and lengthened the clock wires (the top's route 8b: hold at sign-off from -0.166 to -0.292 ns). A
# level that sets eco_reroute to all destroys every signal wire and routes afresh along the guides.
if {![info exists eco_reroute]} { set eco_reroute changed }
set reroute_changed [expr {$eco_reroute eq "changed"}]

# Sign-off times the slow corner with 1.12 and the fast corner with 0.88 times the extracted
# capacitance, and the ECO's repairs see the same. A level may name other factors.
if {![info exists eco_capacitance_scale]} { set eco_capacitance_scale {slow 1.12 fast 0.88} }

# Pins and places of every net's cells
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# PARASITICS
# The routed wires are extracted as sign-off extracts them. The ECO also writes, for each corner
# that eco_capacitance_scale names, a SPEF whose C_UNIT scales every capacitance as sign-off scales
# it there, and reads each into its own corner. adjust_rc keeps its last factor across extractions
# and so scales the next extraction wrongly, and is not used.
#
# Extraction rewrites every wire in the database: it drops the router's patches and leaves turns
# into an extended point, which the router then reads back as a diagonal wire (DRT-1010, on nets
# that the ECO did not touch). When only changed nets are rerouted, each wire is copied aside before
# the extraction and put back after it.
proc extract_corners {name} {
  global build eco_capacitance_scale reroute_changed
  set block [ord::get_db_block]
  set routed_wires {}
  if {$reroute_changed} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend routed_wires $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/$name.spef
  foreach {net copy} $routed_wires { $copy attach $net }
  if {![llength $eco_capacitance_scale]} { return [list {} $build/$name.spef] }
  set spefs {}
  dict for {scene scale} $eco_capacitance_scale {
    set in [open $build/$name.spef]
    set out [open $build/$name.$scene.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} { error "eco: no C_UNIT in $build/$name.spef" }
    lappend spefs $scene $build/$name.$scene.spef
  }
  return $spefs
}

# A net that repair splits or adds has no extracted wire, and is timed with none (EST-0027). A level
# that sets eco_estimate_changed_nets estimates every net from placement first, and the extracted
# wires then replace the estimates of the nets that they cover.
proc read_corners {spefs} {
  global eco_estimate_changed_nets
  if {[info exists eco_estimate_changed_nets] && $eco_estimate_changed_nets} {
    estimate_parasitics -placement
  }
  foreach {scene path} $spefs {
    if {$scene eq ""} {
      read_spef $path
    } else {
      read_spef -corner $scene $path
    }
  }
  report_worst_slack -max
  report_worst_slack -min
}

# CHANGED CELLS
# New cells, and cells whose master changed, are the ECO's. When only changed nets are rerouted,
# every other cell stays where it is while the ECO's cells are legalized.
proc eco_changed_insts {block masters_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc legalize_changed {block masters_before} {
  global reroute_changed legalize_arguments
  set locked {}
  if {$reroute_changed} {
    set changed_names [dict create]
    foreach inst [eco_changed_insts $block $masters_before] { dict set changed_names [$inst getName] 1 }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement {*}$legalize_arguments
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
proc masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Wires of the nets whose cells, pins or places changed since the signatures were taken
proc destroy_changed_wires {block signatures_before} {
  set signatures_after [net_signatures $block]
  set rerouted 0
  set kept 0
  dict for {name pins} $signatures_after {
    set net [$block findNet $name]
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
      if {[$net getWire] ne "NULL"} { incr kept }
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: routed wires of $kept nets kept, $rerouted nets to route"
}

# MACRO OBSTRUCTIONS
# A level may bar the router from layers over a macro, all but a strip along the edge that holds
# its signal pins, for the ECO's routes only.
proc add_macro_obstructions {block} {
  global eco_macro_obstructions
  set obstructions {}
  if {![info exists eco_macro_obstructions]} { return {} }
  set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_macro_obstructions $master]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    }
    set pin_y [lsort -integer $pin_y]
    if {[lindex $pin_y end] - $y0 < $strip} {
      set y0 [expr {$y0 + $strip}]
    } elseif {$y1 - [lindex $pin_y 0] < $strip} {
      set y1 [expr {$y1 - $strip}]
    } else {
      error "eco: [$inst getName] has signal pins away from its horizontal edges"
    }
    foreach layer [dict get $eco_macro_obstructions $master] {
      lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
    }
  }
  puts "eco: [llength $obstructions] macro obstructions"
  if {![llength $obstructions]} { error "eco: eco_macro_obstructions names no placed macro" }
  return $obstructions
}

define_process_corner -ext_model_index 0 X
set signatures_before [expr {$reroute_changed ? [net_signatures $block] : {}}]
read_corners [extract_corners 5_4_eco.before]

# CLOCK PIN SLEW
# A long trunk wire can leave its far sinks over the typical-corner limit of 150 ps, which is
# about 180 ps here at the slow corner. Each clock net with a sink over 150 ps at the slow corner
# gets a buf_16: beside a weak driver for all its loads, or else halfway out to its far loads.
set cells_before [llength [$block getInsts]]
set masters_before [masters $block]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# A level with plain channels keeps the repairs below off the nets of the channels' buffers, as
# at global route (channels.tcl).
set kept_nets {}
if {[file exists $::env(FLOW_DIR)/$level/channels.tcl]} {
  source $::env(FLOW_DIR)/$level/channels.tcl
  set kept_nets [channel_nets]
  foreach net $kept_nets { $net setDoNotTouch 1 }
  puts "eco: nets of channel buffers kept from repair: [llength $kept_nets]"
}

# DESIGN RULES
# A level that sets eco_repair_design mends slew and capacitance on the extracted wires as well,
# where the estimate of global routing left pins over their limits.
if {[info exists eco_repair_design] && $eco_repair_design} {
  repair_design -slew_margin 20 -cap_margin 20
}
set clock_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend loads [list $iterm $slew]
  }
  if {$driver eq "" || $worst <= 0.150} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set master [[$driver getInst] getMaster]

  # Groups of loads, each with the point where its buffer goes. Far loads more than 1,000 um apart
  # on both sides of a buf_16 get a buffer each side: one buffer at their common centre, as for the
  # two raw line buffers' clock pins 1,700 um apart with their driver between them, left the slew
  # where it was (218 ps at typical). Loads nearer together keep one buffer.
  if {[$master getName] ne "sg13g2_buf_16"} {
    set groups [list [list $loads $driver_x $driver_y]]
  } else {
    set members {}
    foreach load $loads {
      if {[lindex $load 1] <= 0.150 * 0.9} continue
      lassign [[lindex $load 0] getAvgXY] found x y
      lappend members [list $load $x $y]
    }
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set split [expr {[lindex $xs end] - [lindex $xs 0] > 1000 * $dbu}]
    set sides [dict create]
    foreach member $members {
      set x [lindex $member 1]
      dict lappend sides [expr {$split && $x < $driver_x ? "west" : "east"}] $member
    }
    set groups {}
    dict for {side members} $sides {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set count [llength $members]
      lappend groups [list [lmap member $members {lindex $member 0}] \
        [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]]
    }
  }
  foreach group $groups {
    lassign $group far x y
    set pins {}
    foreach load $far { lappend pins [get_pins [[lindex $load 0] getName]] }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
      -buffer_name eco_clock_$clock_index -net_name eco_clock_net_$clock_index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: buf_16 on [$net getName] for [llength $pins] of [llength $loads] loads, worst slew [format %.3f $worst] ns"
    incr clock_index
  }
}

set route_report $build/5_3_route.drc.rpt

# ROUTE THE CLOCK BUFFERS
# A new clock buffer sits near its far loads, at the end of a long clock wire that detours round
# the band. The placement estimate put such wires at a third of their routed length, and the hold
# that repair had met came out 0.7 ns short once they were routed. When only changed nets are
# rerouted, the clock and design-rule buffers are therefore routed and extracted before setup and
# hold are mended, in this session, so that the router's wires are never read back.
if {$reroute_changed} {
  legalize_changed $block $masters_before
  global_route -end_incremental -congestion_report_file $build/5_4_eco.clock.congestion.rpt
  destroy_changed_wires $block $signatures_before
  set obstructions [add_macro_obstructions $block]
  # The route's markers and maze log go to files of their own; its iteration limit is the ECO's.
  detailed_route {*}[string map [list $build/5_4_eco. $build/5_4_eco.clock.] [detailed_route_arguments 5_4_eco]]
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  set route_report $build/5_4_eco.clock.drc.rpt
  puts "eco: router markers after the clock buffers [count_router_markers $route_report]"
  set signatures_before [net_signatures $block]
  set masters_before [masters $block]
  read_corners [extract_corners 5_4_eco.clock]
  global_route -start_incremental
}

# SETUP
# A level that sets eco_repair_setup mends setup on the extracted wires too, before hold, with the
# margin that it names.
if {[info exists eco_repair_setup]} {
  repair_timing -setup -setup_margin $eco_repair_setup -skip_gate_cloning -repair_tns 100 \
    -max_utilization $backend_utilization
}

# HOLD
# Delay cells alone mend hold, with the margin that the stages before held to.
set_dont_use [get_lib_cells sg13g2_buf_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.03 -max_utilization $backend_utilization
unset_dont_use [get_lib_cells sg13g2_buf_*]
set_dont_use $dont_use
foreach net $kept_nets { $net setDoNotTouch 0 }

# ENDPOINTS THAT REPAIR LEAVES
# Repair leaves a few endpoints under the margin (RSZ-0064), and this session of two corners reads
# their hold up to 25 ps better than a session of the fast corner alone. Each register pin under
# the margin with a nanosecond of setup slack gets a delay cell of its own.
# The pins are taken before any cell goes in, since a path found before an insert_buffer is stale
# after it (a crash in sta::Path::vertex on the second pin).
set end_pins {}
foreach end [find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 100 -endpoint_path_count 1] {
  lappend end_pins [$end pin]
}
set index 0
foreach pin $end_pins {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 || [get_property $pin slack_max] < 1.0} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -net $net -load_pins [list $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts "eco: delay cell at $name, hold slack [format %.3f [get_property $pin slack_min]] ns"
  incr index
}

# ROUTE AGAIN
# A routed database that needs no change is written with its wires as routed.
legalize_changed $block $masters_before
set added [expr {[llength [$block getInsts]] - $cells_before}]
set changed [eco_changed_insts $block $masters_before]
puts "eco: $added cells added, [llength $changed] cells new or changed"
global_route -end_incremental -congestion_report_file $build/5_4_eco.congestion.rpt
if {[llength $changed]} {
  if {$reroute_changed} {
    destroy_changed_wires $block $signatures_before
  } else {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "eco: wires of $destroyed nets destroyed"
  }

  set obstructions [add_macro_obstructions $block]
  set route_arguments [detailed_route_arguments 5_4_eco]
  detailed_route {*}$route_arguments
  repair_routed_antennas $route_arguments
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  set route_report $build/5_4_eco.drc.rpt
}
set antenna_nets [check_antennas -report_file $build/5_4_eco.antenna.rpt]
set markers [count_router_markers $route_report]

# The extraction below drops the router's patches, so the database is written first.
write_stage 5_4_eco
read_corners [extract_corners 5_4_eco]
report_stage 5_4_eco [list router_markers $markers antenna_nets $antenna_nets]
