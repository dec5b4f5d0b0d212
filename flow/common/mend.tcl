source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/detailed.tcl
open_stage $build/5_4_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEND THE ROUTED DATABASE
# The ECO's router can end its iterations with a few markers that it no longer works on, and its
# antenna round can leave a net over the ratio. The top's route 10 ended with one Metal2 short
# between a signal wire and a supply via stack under a TopMetal1 strap, and one antenna net. This
# stage mends them on the routed wires, in rounds: each round destroys the wires of the signal nets
# in a window round each marker (the marker's own box first), repairs the antenna nets with diodes,
# and routes again. Every other wire stays as routed. The rounds' windows grow, in um; a level may
# name its own. A database with no marker and no antenna net is written as it was read.
if {![info exists mend_windows]} { set mend_windows {0 5 15} }

# Boxes of the markers of the router's last run, kept in the database under the category DRC. The
# markers' sources are not readable here, so the nets of a marker are the signal nets whose wires
# overlap its box.
proc last_markers {block} {
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} { return {} }
  set categories [list $category]
  set markers {}
  while {[llength $categories]} {
    set categories [lassign $categories category]
    foreach marker [$category getMarkers] {
      set box [$marker getBBox]
      lappend markers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend categories {*}[$category getMarkerCategories]
  }
  return $markers
}

# Signal nets with a wire segment or via that overlaps the box
proc nets_in_box {block x0 y0 x1 y1} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set last {}
      }
      if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          lassign $last lx ly
          if {min($x, $lx) <= $x1 && max($x, $lx) >= $x0 && min($y, $ly) <= $y1 && max($y, $ly) >= $y0} { set hit 1 }
        } elseif {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
        }
        set last [list $x $y]
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

proc count_markers {block} { return [llength [last_markers $block]] }

unset_dont_use sg13g2_antennanp
set markers [count_markers $block]
set antenna_nets [check_antennas]
puts "mend: $markers router markers and $antenna_nets antenna nets before"
set round 0
foreach window $mend_windows {
  if {$markers == 0 && $antenna_nets == 0} break
  incr round
  set reroute [dict create]
  set grow [expr {round($window * $dbu)}]
  foreach marker [last_markers $block] {
    lassign $marker x0 y0 x1 y1
    foreach net [nets_in_box $block [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] {
      dict set reroute [$net getName] $net
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "mend: round $round, window $window um, wires of [dict size $reroute] nets destroyed: [lrange [dict keys $reroute] 0 19]"
  if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
  }
  set route_arguments [string map [list $build/5_4_eco. $build/5_5_mend.$round.] [detailed_route_arguments 5_4_eco]]
  detailed_route {*}$route_arguments
  set markers [count_markers $block]
  set antenna_nets [check_antennas]
  puts "mend: round $round left $markers router markers and $antenna_nets antenna nets"
}
set_dont_use $dont_use
set antenna_nets [check_antennas -report_file $build/5_5_mend.antenna.rpt]

# The extraction below drops the router's patches, so the database is written first.
write_stage 5_5_mend
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_5_mend.spef
read_spef $build/5_5_mend.spef
report_stage 5_5_mend [list router_markers $markers antenna_nets $antenna_nets mend_rounds $round]
