# PORT CELLS AT THE PINS
# Port buffers that repair inserted after global placement were legalized 50 to 70 um from their
# pins in the full rows of the pin corner, and each input net then ran from its pin past its register
# to the buffer and back. Each port's buffer, and an input's diode beside it, is fixed in the rows
# along the pin edge next to its pin, after global placement and scan stitching.
proc place_port_cells {} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {round(40.0 * $dbu)}]

  # Rows along the pin edge, lowest first
  set core_low [[$block getCoreArea] yMin]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $core_low + 8 * [$box dy]} { lappend rows [list [$box yMin] $row] }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set cursors [lmap row $rows {[$row getBBox] xMin}]

  # Each port's buffer, in pin order
  set ports {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_4"} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} continue
    set box [$term getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $term $buffer]
  }

  set diodes 0
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry pin_x term buffer
    set input [expr {[$term getIoType] eq "INPUT"}]
    set width [expr {[[$buffer getMaster] getWidth] + ($input ? [$diode getWidth] : 0)}]
    set wanted [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    # The row that puts the cell nearest its pin, counting the rise to the row
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      set x [expr {max([lindex $cursors $index], $wanted)}]
      if {$x - $pin_x > $reach || $x + $width > [[$row getBBox] xMax]} continue
      set cost [expr {$x - $wanted + [[$row getBBox] yMin] - $core_low}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
    }
    set placed [expr {$best ne ""}]
    if {$placed} {
      lassign $best cost index x
      set row [lindex $rows $index]
      set y [[$row getBBox] yMin]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      if {$input} {
        set inst [odb::dbInst_create $block $diode "port_diode_[$term getId]_$diodes"]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect [$term getNet]
        incr diodes
      }
      lset cursors $index [expr {$x + $width}]
    }
    if {!$placed} { error "ports: no site within [expr {$reach / $dbu}] um of the pin [$term getName]" }
  }
  puts "port buffers fixed beside their pins: [llength $ports], port diodes beside them: $diodes"
}
