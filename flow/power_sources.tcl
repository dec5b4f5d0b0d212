# Writes the [power] sources of a level's configuration: both ends of every strap of the named
# layer, on each supply net.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(LAYER)
set out [open $::env(OUT) w]
puts $out "# Written by flow/power_sources.tcl from the top's power grid: both ends of each $layer strap"
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set half [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
      foreach x [list [expr {[$box xMin] / double($dbu) + $half}] [expr {[$box xMax] / double($dbu) - $half}]] {
        lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
      }
    }
  }
  puts "$name: [llength $points] points"
  puts $out "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
