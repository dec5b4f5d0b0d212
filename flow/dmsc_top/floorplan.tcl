# OUTLINE
# Two rows of partitions, each two partition widths and a 39.84 um plain channel wide, around a
# band of about 890 um. The channel is a whole number of tracks so that every copy keeps its pins
# on them, and the band makes the die a whole number of rows, which keeps the partitions in the core.
# The band's logic channels are 92.7 um deep, since at 49 um global routing overflowed along them
# near the partitions' pins. The band cannot grow further without taking the die below an aspect
# of 1.4.
set part_width 2020.32
set part_height 1011.1
set channel 39.84
set band 888.40
set width [expr {2 * $part_width + $channel}]
set height [expr {2 * $part_height + $band}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(TECH_DIR)/tracks.tcl

proc masters_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# PARTITIONS
# Each copy has its pin edge on the band and its broadcast and output pins at the end nearest the
# die's vertical centre line.
set parts [masters_named dmsc_part]
if {[llength $parts] != 4} { error "expected four dmsc_part instances, found [llength $parts]" }
set east [expr {$part_width + $channel}]
set north [expr {$part_height + $band}]
place_macro -macro_name [lindex $parts 0] -location [list 0 $north] -orientation R0 -exact
place_macro -macro_name [lindex $parts 1] -location [list $east $north] -orientation MY -exact
place_macro -macro_name [lindex $parts 2] -location [list 0 0] -orientation MX -exact
place_macro -macro_name [lindex $parts 3] -location [list $east 0] -orientation R180 -exact

# LINE BUFFERS
# Two back-to-back rows of four, pins facing the logic channels along the partitions' pin edges.
# The north row is flipped. A spine of 60 um placeable width between the second and third
# buffer of each row holds the clock root and the broadcast launch registers.
# The raw rows' buffers go first, at the input end.
set buffers [masters_named RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $buffers] != 8} { error "expected eight RM_IHPSG13_1P_1024x64_c2_bm_bist line buffers, found [llength $buffers]" }
set raw [lsearch -all -inline $buffers *raw*]
set guide [lsearch -all -inline -not $buffers *raw*]
if {[llength $raw] != 2} { error "expected two raw line buffers, found [llength $raw]" }
set buffers [list [lindex $raw 0] {*}[lrange $guide 0 2] [lindex $raw 1] {*}[lrange $guide 3 5]]
set halo 10.0
set seam 10.0
set spine 60.0
set buffer_width 784.48
set buffer_height 336.46
set row_width [expr {4 * $buffer_width + 2 * $halo + $spine + 2 * $halo}]
set west_end [expr {round(($width - $row_width) / 2.0 / 0.01) * 0.01}]
set south_row [expr {$part_height + ($band - 2 * $buffer_height - $seam) / 2.0}]
set north_row [expr {$south_row + $buffer_height + $seam}]
set columns [list $west_end [expr {$west_end + $buffer_width + $halo}]]
set third [expr {[lindex $columns 1] + $buffer_width + 2 * $halo + $spine}]
lappend columns $third [expr {$third + $buffer_width + $halo}]
for {set i 0} {$i < 4} {incr i} {
  place_macro -macro_name [lindex $buffers $i] -location [list [lindex $columns $i] $south_row] -orientation R0 -exact
  place_macro -macro_name [lindex $buffers [expr {$i + 4}]] -location [list [lindex $columns $i] $north_row] -orientation MX -exact
}

# KEEP-OUTS
# Rows go under the macros only, and the short rows between line buffers are dropped. The line
# buffers get their halos as blockages, so that the band's logic channels reach right up to the
# partitions.
cut_rows -row_min_width 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $buffers {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The plain channels between the partitions of a row carry straps and repeaters only. Hard
# blockages keep global placement out of them. After it, each becomes an exclusive region whose
# group holds only the buffers that the flow fixes there (channels.tcl).
foreach y [list 0 $north] {
  odb::dbBlockage_create $block [expr {round($part_width * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round(($y + $part_height) * $dbu)}]
}

# PINS
# The register port, clocks and resets come down the north channel, the test ports up the south one.
proc pins_matching {patterns} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} { lappend found [$term getName]; break }
    }
  }
  return $found
}
set centre [expr {$width / 2.0}]
set band_low [expr {$part_height + 20}]
set band_high [expr {$north - 20}]
set_io_pin_constraint -region left:$band_low-$band_high -pin_names [pins_matching {s_axis_*}]

# The 260 output pins are spread evenly over the band's east edge, on Metal3 tracks, the north
# partitions' bands (bits 0 to 127) in the north half and the handshake in the middle. Left to the
# pin placer they crowded into 84 um, and the merge's port registers with them: in route 5 that
# corner held 577 of the router's 930 markers after its fourth pass.
set outputs {}
for {set bit 0} {$bit < 128} {incr bit} { lappend outputs "m_axis_tdata\[$bit\]" }
lappend outputs m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast
for {set bit 128} {$bit < 256} {incr bit} { lappend outputs "m_axis_tdata\[$bit\]" }
if {[lsort [pins_matching {m_axis_*}]] ne [lsort $outputs]} { error "the output port list differs from the RTL's" }
set pitch [expr {($band_high - $band_low) / [llength $outputs]}]
set y_track 0.42
foreach name $outputs {
  set index [lsearch -exact $outputs $name]
  set y [expr {$band_high - ($index + 0.5) * $pitch}]
  set y [expr {round($y / $y_track) * $y_track}]
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$width - 0.36}] $y] -pin_size {0.72 0.2}
}
set_io_pin_constraint -region top:[expr {$centre - 6}]-[expr {$centre + 6}] -pin_names [pins_matching {clk rst_n reg_clk reg_rst_n}]
set_io_pin_constraint -region top:[expr {$part_width + 1}]-[expr {$east - 1}] -pin_names [pins_matching {csr_*}]
set_io_pin_constraint -region bottom:[expr {$part_width + 1}]-[expr {$east - 1}] -pin_names [pins_matching {test_mode scan_en scan_in* scan_out*}]

# The core grid's TopMetal1 straps cross the plain channels with a via stack on every rail, those
# of the edge rows too, where they shorted Metal2 pins at the die's north and south edges in route 6.
# Pins keep 0.5 um clear of every strap.
set strap_width [dict get $core_straps width]
set strap_pitch [dict get $core_straps pitch]
set excluded {}
for {set x [expr {[dict get $core_straps offset] - $strap_width / 2}]} {$x < $east} {set x [expr {$x + $strap_pitch}]} {
  foreach left [list $x [expr {$x + $strap_width + [dict get $core_straps spacing]}]] {
    set low [expr {$left - 0.5}]
    set high [expr {$left + $strap_width + 0.5}]
    if {$high < $part_width || $low > $east} continue
    lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
  }
}
puts "pins kept off the straps: $excluded"
place_pins -hor_layers [dict get $levels $level pins_horizontal] -ver_layers [dict get $levels $level pins_vertical] \
  -min_distance 1 -min_distance_in_tracks {*}$excluded
