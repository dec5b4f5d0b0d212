source $::env(FLOW_DIR)/common/open.tcl
open_stage $::env(DATABASE)

# Supply and keep-out checks need cells on rows, so a global placement is legalized in this session
# only. A routed database is read as it stands: its cells are legal, and legalizing it again can
# fail on the diodes that antenna repair put beside their pins (DPL-0036 on the top's route 10).
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { detailed_placement }

# A bad case from the tests changes the database here.
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
set block [ord::get_db_block]

set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
proc box_json {box} { return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]" }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set items {}
lappend items "\"level\": [quote $level]"
lappend items "\"die\": [box_json [$block getDieArea]]"
lappend items "\"core\": [box_json [$block getCoreArea]]"
lappend items "\"signal_layers\": \[[join [lmap layer [dict get $levels $level signal] {quote $layer}] {, }]\]"
lappend items "\"manufacturing_grid\": $manufacturing_grid"

# MACROS AND CELLS
set macros {}
set cells {}
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"box\": [box_json [$inst getBBox]], \"status\": [quote [$inst getPlacementStatus]]}"
    continue
  }
  # Filler cells hold no logic; the kit's fill cells are not of the filler class in its LEF.
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match sg13g2_df* $name]} { incr flops }
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  set box [$inst getBBox]
  lappend cells "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]], [quote $name]\]"
}
lappend items "\"macros\": \[[join $macros {, }]\]"
lappend items "\"cells\": \[[join $cells {, }]\]"
lappend items "\"cell_area\": [format %.1f $cell_area]"
lappend items "\"plain_flops\": $flops"
lappend items "\"scan_flops\": $scan_flops"

# BLOCKAGES AND ROWS
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box_json [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
}
lappend items "\"blockages\": \[[join $blockages {, }]\]"
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions "{\"name\": [quote [$region getName]], \"type\": [quote [$region getRegionType]], \"box\": [box_json $box]}"
  }
}
lappend items "\"regions\": \[[join $regions {, }]\]"
set rows {}
foreach row [$block getRows] { lappend rows [box_json [$row getBBox]] }
lappend items "\"rows\": \[[join $rows {, }]\]"

# PINS
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pins "{\"name\": [quote [$term getName]], \"use\": [quote [$term getSigType]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box_json $shape]}"
    }
  }
}
lappend items "\"pins\": \[[join $pins {, }]\]"

# PINS OF HARDENED PARTITIONS
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      lappend block_pins "{\"instance\": [quote [$inst getName]], \"name\": [quote [[$iterm getMTerm] getName]], \"layer\": [quote [$layer getName]], \"box\": [box_json [$iterm getBBox]]}"
    }
  }
}
lappend items "\"block_pins\": \[[join $block_pins {, }]\]"

# LOGIC CHANNELS
# Each row of line buffers faces the partitions across a channel, from the row's pin edge (halo
# included) to their edge and over the row's x-extent. A net is counted at a vertical cut through a
# buffer of the row when it has pins on both sides of the cut, taken at their centres, and its pins'
# box reaches into the channel's height. Routes are not known here, so a net that could pass between
# two buffers or round the band counts too.
set parts {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} { lappend buffers $inst } else { lappend parts $inst }
}

set rows_of_buffers {}
if {[llength $parts]} {
  foreach inst $buffers {
    set box [$inst getBBox]
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
    if {$count && $pin_y / $count < ([$box yMin] + [$box yMax]) / 2.0} {
      dict lappend rows_of_buffers [list south [$box yMin]] $box
    } else {
      dict lappend rows_of_buffers [list north [$box yMax]] $box
    }
  }
}

set spans {}
if {[dict size $rows_of_buffers]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set pin [$term getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend ys [$pin yMin] [$pin yMax]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs 0] == [lindex $xs end]} continue
    lappend spans [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
  }
}

set core [$block getCoreArea]
set channels {}
foreach key [lsort [dict keys $rows_of_buffers]] {
  lassign $key side edge
  set boxes [dict get $rows_of_buffers $key]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set facing [expr {$side eq "south" ? [$core yMin] : [$core yMax]}]
  foreach part $parts {
    set box [$part getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    if {$side eq "south" && [$box yMax] <= $edge} { set facing [expr {max($facing, [$box yMax])}] }
    if {$side eq "north" && [$box yMin] >= $edge} { set facing [expr {min($facing, [$box yMin])}] }
  }
  set low [expr {min($edge, $facing)}]
  set high [expr {max($edge, $facing)}]

  # Net count on each stretch between pin positions, through the buffers' widths only
  set events {}
  foreach span $spans {
    lassign $span west east bottom top
    if {$top < $low || $bottom > $high} continue
    lappend events [list $west 1] [list $east -1]
  }
  set events [lsort -integer -index 0 $events]
  set under [lsort -integer -index 0 [lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set cuts {}
  set count 0
  set from [lindex $under 0 0]
  set index 0
  while {$from < $right} {
    while {$index < [llength $events] && [lindex $events $index 0] <= $from} {
      incr count [lindex $events $index 1]
      incr index
    }
    set to [expr {$index < [llength $events] ? min([lindex $events $index 0], $right) : $right}]
    foreach span $under {
      lassign $span start end
      set start [expr {max($start, $from)}]
      set end [expr {min($end, $to)}]
      if {$start >= $end} continue
      set last [lindex $cuts end]
      if {[llength $last] && [lindex $last 1] == $start && [lindex $last 2] == $count} {
        lset cuts end 1 $end
      } else {
        lappend cuts [list $start $end $count]
      }
    }
    set from $to
  }
  set cuts [lmap cut $cuts {format "\[%s, %s, %d\]" [um [lindex $cut 0]] [um [lindex $cut 1]] [lindex $cut 2]}]
  lappend channels "{\"side\": \"$side\", \"box\": \[[um $left], [um $low], [um $right], [um $high]\], \"cuts\": \[[join $cuts {, }]\]}"
}
lappend items "\"channels\": \[[join $channels {, }]\]"

# ROUTING TRACKS
# Origin, step and count of each layer's tracks. A grid that is not evenly spaced has step 0.
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set axis [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set step [expr {[llength $lines] > 1 ? [lindex $lines 1] - [lindex $lines 0] : 0}]
  for {set i 2} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} { set step 0; break }
  }
  lappend tracks "{\"layer\": [quote [$layer getName]], \"axis\": \"$axis\", \"origin\": [um [lindex $lines 0]], \"step\": [um $step], \"count\": [llength $lines]}"
}
lappend items "\"tracks\": \[[join $tracks {, }]\]"

# SCAN CHAINS
# Each chain is traced from its scan input through repair buffers, lockup latches, the flops' SCD
# and Q pins and the partitions' scan pins of the same index to a scan output.
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach term [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$term getName]]} { return [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> index]} {
        return [list block [$inst findITerm scan_out$index]]
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || ([string match sg13g2_dllrq_* $master] && [[$iterm getMTerm] getName] eq "D")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return {}
}

set chains {}
foreach term [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$term getName]]} continue
  set net [$term getNet]
  set length 0
  set end ""
  set last ""
  set blocks {}
  while {$net ne "NULL" && $length < 100000} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "port"} { set end $found; break }
    if {$kind eq "block"} {
      lappend blocks [quote [[$found getInst] getName]/[[$found getMTerm] getName]]
      set last ""
      set net [$found getNet]
      continue
    }
    if {$kind ne "flop"} break
    incr length
    set last [$found getName]
    set net [[$found findITerm Q] getNet]
  }
  lappend chains "{\"from\": [quote [$term getName]], \"to\": [quote $end], \"length\": $length, \"last\": [quote $last], \"through\": \[[join $blocks {, }]\]}"
}
lappend items "\"chains\": \[[join $chains {, }]\]"

source $::env(FLOW_DIR)/common/synchronizers.tcl
set first_stages [lmap name [synchronizer_first_stages $build/modules.txt] {quote $name}]
lappend items "\"first_stages\": \[[join $first_stages {, }]\]"

set out [open $::env(FACTS) w]
puts $out "{[join $items {, }]}"
close $out
puts "facts written to $::env(FACTS)"
