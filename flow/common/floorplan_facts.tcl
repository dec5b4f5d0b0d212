source $::env(FLOW_DIR)/common/open.tcl
open_stage $::env(DATABASE)

# Supply and keep-out checks need cells on rows, so a global placement is legalized in this session only.
detailed_placement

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
  if {[$master isFiller]} continue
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
# Each chain is traced from its scan input through repair buffers, the flops' SCD and Q pins and
# the partitions' scan pins of the same index to a scan output.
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
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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
