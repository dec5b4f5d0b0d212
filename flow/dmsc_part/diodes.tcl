# PORT DIODES
# The partition's abstract carries no antenna values, so the top's check cannot see the gates
# behind its inputs. Each input net gets an sg13g2_antennanp beside every cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]

# The rows along the pin edge are nearly full, and their free sites are single gaps too narrow for
# a diode, so the legalizer moved each diode 20 to 92 um from its cell and gave every input net a
# long third branch. The cells on one side of the guarded cell are pushed along its row into the
# nearest free sites instead, which opens a gap for the diode right beside it.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows [lindex [$inst getLocation] 1] $inst
}

proc row_bounds {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return [list [$box xMin] [$box xMax]] }
  }
  error "diodes: no row at $x $y"
}

# Moves that open width beside the cell, toward the row's end at limit (direction 1 to the right,
# -1 to the left), as a list of cell and new x; "none" when a fixed cell or the row's end comes first.
proc push_moves {neighbours cell width direction limit} {
  lassign [$cell getLocation] x
  if {$direction > 0} {
    set cursor [expr {$x + [[$cell getMaster] getWidth] + $width}]
  } else {
    set cursor [expr {$x - $width}]
  }
  set moves {}
  foreach other $neighbours {
    lassign [$other getLocation] other_x
    set other_width [[$other getMaster] getWidth]
    if {$direction > 0 && $other_x >= $cursor} break
    if {$direction < 0 && $other_x + $other_width <= $cursor} break
    if {[$other isFixed]} { return none }
    if {$direction > 0} {
      lappend moves [list $other $cursor]
      incr cursor $other_width
    } else {
      incr cursor -$other_width
      lappend moves [list $other $cursor]
    }
  }
  if {($direction > 0 && $cursor > $limit) || ($direction < 0 && $cursor < $limit)} { return none }
  return $moves
}

set diodes 0
set pushed 0
set legalized 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue

  # Nets whose diode stands already beside their port buffer (ports.tcl)
  set guarded [llength [lsearch -all [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_antennanp]]
  if {$guarded} {
    incr diodes $guarded
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    lassign [$cell getLocation] x y
    lassign [row_bounds $block $x $y] row_start row_end

    # Neighbours in the row, nearest first on each side
    set right {}
    set left {}
    foreach other [dict get $rows $y] {
      lassign [$other getLocation] other_x
      if {$other eq $cell || $other_x < $row_start || $other_x >= $row_end} continue
      if {$other_x > $x} { lappend right [list $other_x $other] } else { lappend left [list $other_x $other] }
    }
    set right [lmap entry [lsort -integer -index 0 $right] {lindex $entry 1}]
    set left [lmap entry [lsort -integer -decreasing -index 0 $left] {lindex $entry 1}]

    set to_right [push_moves $right $cell $diode_width 1 $row_end]
    set to_left [push_moves $left $cell $diode_width -1 $row_start]
    set right_ok [expr {$to_right ne "none"}]
    set left_ok [expr {$to_left ne "none"}]
    # Fixed cells on both sides, such as the port cells at the pins: legalization places the diode.
    if {!$right_ok && !$left_ok} {
      set moves {}
      set diode_x $x
      incr legalized
    } elseif {$right_ok && (!$left_ok || [llength $to_right] <= [llength $to_left])} {
      set moves $to_right
      set diode_x [expr {$x + [[$cell getMaster] getWidth]}]
    } else {
      set moves $to_left
      set diode_x [expr {$x - $diode_width}]
    }
    foreach move $moves {
      lassign $move other new_x
      $other setLocation $new_x $y
    }
    incr pushed [llength $moves]

    set inst [odb::dbInst_create $block $diode "port_diode_[$term getId]_$diodes"]
    $inst setOrient [$cell getOrient]
    $inst setLocation $diode_x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict lappend rows $y $inst
    incr diodes
  }
}
puts "port diodes beside their cells: $diodes, cells pushed along their rows: $pushed, diodes left to legalization: $legalized"
