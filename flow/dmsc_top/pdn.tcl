# CORE GRID
# Rails on Metal1, TopMetal1 straps over the band, and TopMetal2 straps across the whole die whose
# ends at the west and east edges are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $core_straps width] -pitch [dict get $core_straps pitch] \
  -offset [dict get $core_straps offset] -spacing [dict get $core_straps spacing]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 20.0 -spacing 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are TopMetal1 straps; the top's TopMetal2 straps cross them.
define_pdn_grid -name partitions -macro -cells dmsc_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# LINE BUFFERS
# Their supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name line_buffers -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid line_buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid line_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffers -layers {Metal5 TopMetal1}

# EDGE RAILS
# The band's outermost rails lie one empty halo row (3.78 um) from the partitions, and up to
# release 1.1 1.94 um, too near them for a via stack to the TopMetal1 straps, which must keep their
# spacing to the partitions' TopMetal1. Short Metal4 straps join each edge rail to the next rail of
# its net, one midway between each pair of straps. Without them each edge rail had one via stack
# over 4,080 um, and the row under the north one dropped 3.64% on VSS at sign-off of route 9.
# Metal2 straps were tried first: placement keeps cells from under upright Metal2 and Metal3 supply
# wires, but antenna repair put a diode there, and the ECO's check of blocked layers stopped on it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set stack [lmap name {Via1_XX Via2_XX Via3_XX} {$tech findVia $name}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set units [$block getDbUnitsPerMicron]
set rail_half_width [expr {round(0.22 * $units)}]

set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmsc_part"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] < $centre_y} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}

# The band's lowest and highest rows, whichever rows the floorplan left empty beside the partitions
set lowest {}
set highest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_south || [$box yMax] > $band_north} continue
  if {$lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin]} { set lowest $row }
  if {$highest eq "" || [$box yMax] > [[$highest getBBox] yMax]} { set highest $row }
}
if {$lowest eq "" || $highest eq ""} { error "edge rails: no rows in the band" }
set edge_rails {}
set box [$lowest getBBox]
set flipped [expr {[$lowest getOrient] eq "MX"}]
lappend edge_rails [$box yMin] [expr {$flipped ? "VDD" : "VSS"}] [expr {[$box yMin] + 2 * $row_height}]
set box [$highest getBBox]
set flipped [expr {[$highest getOrient] eq "MX"}]
lappend edge_rails [$box yMax] [expr {$flipped ? "VSS" : "VDD"}] [expr {[$box yMax] - 2 * $row_height}]

# Each stubbed rail as its y, net, the y of the next rail of its net away from the cells' edge, and
# the x span to stub
set stubbed_rails {}
foreach {edge_y net inner_y} $edge_rails {
  lappend stubbed_rails [list $edge_y $net $inner_y [$core xMin] [$core xMax]]
}

# HALO EDGE RAILS
# The channel rail nearest a line buffer's halo edge lies partly inside the 10 um halo of the
# buffers' grid, so the grid generator puts no via stack on it over the buffers' width, and the
# channel row beside the halo draws its current along Metal1 from the centre. On route 13 that row
# dropped 1.981% on VDD at the north channel's east end. Such a rail gets the same Metal4 straps to
# the next rail of its net, away from the buffer.
set halo_rails {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { continue }
  set box [$inst getBBox]
  set halo_width [expr {round(10.0 * $units)}]
  foreach {halo_edge outward} [list [expr {[$box yMin] - $halo_width}] -1 [expr {[$box yMax] + $halo_width}] 1] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set flipped [expr {[$row getOrient] eq "MX"}]
      foreach {rail_y net} [list [$row_box yMin] [expr {$flipped ? "VDD" : "VSS"}] [$row_box yMax] [expr {$flipped ? "VSS" : "VDD"}]] {
        if {abs($rail_y - $halo_edge) >= $rail_half_width} continue
        set key [list $rail_y $net [expr {$rail_y + $outward * 2 * $row_height}]]
        dict lappend halo_rails $key [list [expr {[$box xMin] - $halo_width}] [expr {[$box xMax] + $halo_width}]]
      }
    }
  }
}
dict for {key spans} $halo_rails {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lappend stubbed_rails [list {*}$key {*}$span]
  }
}

set track_grid [$block findTrackGrid $metal4]
set track_origin [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $track_origin}]
set strap_pitch [expr {round([dict get $core_straps pitch] * $units)}]
set gap_centre [expr {round(([dict get $core_straps offset] + ([dict get $core_straps width] + [dict get $core_straps spacing]) / 2.0) * $units)}]
set stub_half_width [expr {round(0.15 * $units)}]
set stub_end [expr {round(0.15 * $units)}]

# The stacked vias alone leave Metal2 and Metal3 pads of 0.29 x 0.21 um, under the kit's minimum
# area of 0.144 um2 (rules M2.d and M3.d, which only the kit's extra rules check). Both pads are
# drawn out to 0.70 x 0.21 um along the rail. An upright Metal2 pad reaches into the rows, where the
# placement check of blocked layers stops the ECO on any cell under it, as it did on four diodes.
set pad_layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]
set pad_half_width [expr {round(0.35 * $units)}]
set pad_half_height [expr {round(0.105 * $units)}]
foreach rail $stubbed_rails {
  lassign $rail edge_y net inner_y x_low x_high
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set count 0
  for {set x [expr {[$core xMin] + $gap_centre}]} {$x < [$core xMax]} {incr x $strap_pitch} {
    if {$x < $x_low || $x > $x_high} continue
    set x_track [expr {$track_origin + round(double($x - $track_origin) / $track_pitch) * $track_pitch}]
    odb::dbSBox_create $swire $metal4 [expr {$x_track - $stub_half_width}] [expr {min($edge_y, $inner_y) - $stub_end}] \
      [expr {$x_track + $stub_half_width}] [expr {max($edge_y, $inner_y) + $stub_end}] STRIPE
    foreach via $stack {
      odb::dbSBox_create $swire $via $x_track $edge_y STRIPE
      odb::dbSBox_create $swire $via $x_track $inner_y STRIPE
    }
    foreach y [list $edge_y $inner_y] {
      foreach layer $pad_layers {
        odb::dbSBox_create $swire $layer [expr {$x_track - $pad_half_width}] [expr {$y - $pad_half_height}] \
          [expr {$x_track + $pad_half_width}] [expr {$y + $pad_half_height}] STRIPE
      }
    }
    incr count
  }
  puts "rail $net at [expr {$edge_y / double($units)}] um from x [expr {$x_low / double($units)}] to [expr {$x_high / double($units)}] um: $count Metal4 straps to the rail at [expr {$inner_y / double($units)}] um"
}

# After the grid is built: each edge rail must run the full width of its row, as a Metal1 rail that
# the grid generator has not cut back (route 9 lost one edge rail to the plain channel where it lay
# inside the partitions' Metal1 obstruction). The stage stops otherwise.
proc check_edge_rails {} {
  global edge_rails lowest highest
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach {edge_y net inner_y} $edge_rails row [list $lowest $highest] {
    set row_box [$row getBBox]
    set spans {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
        if {[$box yMin] <= $edge_y && $edge_y <= [$box yMax]} { lappend spans [list [$box xMin] [$box xMax]] }
      }
    }
    set reach [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} break
      set reach [expr {max($reach, $high)}]
    }
    set from [expr {[$row_box xMin] / double($units)}]
    set to [expr {$reach / double($units)}]
    puts [format "edge rail %s at %.2f um: Metal1 from %.2f to %.2f um of a row from %.2f to %.2f um" \
      $net [expr {$edge_y / double($units)}] $from $to $from [expr {[$row_box xMax] / double($units)}]]
    if {$reach < [$row_box xMax]} { error "edge rail $net at [expr {$edge_y / double($units)}] um ends at $to um" }
  }
}
