# OUTLINE
# Two rows of partitions, each two partition widths and a 39.84 um plain channel wide, around a band
# of whole rows. The channel is a whole number of tracks so that every copy keeps its pins on them.
# The partition is a whole number of rows high, so the band's rows meet its edges. A row that abuts
# a partition would put its rail on the partition's edge, over its Metal2 pins and inside its Metal1
# obstruction, so the row on each side of the band next to the partitions stays empty, with no cells
# and no rail: it is the partitions' halo. The band is then the two halo rows, 10 south channel rows,
# the line buffer rows with their seam and halos (186 rows), and 9 north channel rows, 207 rows
# (782.46 um). With 264-row partitions the die is 735 rows (2778.30 um).
# Up to release 1.1 the partitions were 1011.1 um high (267.48 rows) and the die 740 rows; the 739
# rows that the die area goal then allowed left the north channel 7 rows, which overflowed
# (dmsc_top_place_5).
set part_master [[ord::get_db] findMaster dmsc_part]
set part_width [expr {[$part_master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set part_height [expr {[$part_master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set part_rows [expr {round($part_height / $row_height)}]
if {abs($part_rows * $row_height - $part_height) > 0.001} {
  error "the partition is $part_height um high, not a whole number of $row_height um rows"
}
set channel 39.84
set halo_rows 1
set south_rows 10
set north_rows 9
set buffer_rows 186
set band_rows [expr {2 * $halo_rows + $south_rows + $buffer_rows + $north_rows}]
set die_rows [expr {2 * $part_rows + $band_rows}]
set width [expr {2 * $part_width + $channel}]
set height [expr {$die_rows * $row_height}]
set band [expr {$height - 2 * $part_height}]
puts [format "outline %.2f x %.2f um, %d rows: partitions of %d rows, band of %d rows (%.2f um)" \
  $width $height $die_rows $part_rows $band_rows $band]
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
# The centre of the band, under both partitions' pin windows, is free of macros and holds the top's
# logic. Each row's four buffers stand in pairs towards the band's ends, the raw ring's buffers next
# to the centre in the south row, with their pins on the logic channel along the partitions. The north row is
# flipped, and the rows are back to back with a 10 um seam. West pairs are listed outer buffer
# first, east pairs inner buffer first.
proc plain_name {name} { return [string map [list \\ ""] $name] }
proc buffer_named {buffers pattern} {
  set found {}
  foreach name $buffers {
    if {[string match $pattern [plain_name $name]]} { lappend found $name }
  }
  if {[llength $found] != 1} { error "expected one line buffer matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}
set buffers [masters_named RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $buffers] != 8} { error "expected eight RM_IHPSG13_1P_1024x64_c2_bm_bist line buffers, found [llength $buffers]" }
set halo 10.0
set seam 10.0
set buffer_width 784.48
set buffer_height 336.46

# Pairs from west to east in each row. Both raw buffers face the south channel, which keeps one
# row more than the north one (10 and 9; up to release 1.1, 10 and 8 whole rows), since their read
# capture is the largest wrapper logic. On the 739-row outline of release 1.1's partitions, 9 and 8
# rows left 148 gcells over capacity in the south channel at global route and 10 and 7 left 31 in
# the north one (dmsc_top_place_5).
set pairs [dict create \
  south_west [list [buffer_named $buffers {*/g_guide\[0\].*}] [buffer_named $buffers {*/g_raw\[0\].*}]] \
  south_east [list [buffer_named $buffers {*/g_raw\[1\].*}] [buffer_named $buffers {*/g_guide\[1\].*}]] \
  north_west [list [buffer_named $buffers {*/g_guide\[2\].*}] [buffer_named $buffers {*/g_guide\[3\].*}]] \
  north_east [list [buffer_named $buffers {*/g_guide\[4\].*}] [buffer_named $buffers {*/g_guide\[5\].*}]]]

# The south channel keeps whole rows between the halo row and the south row's halo, and the buffer
# rows must leave the north channel its rows below the north halo row.
set first_row [expr {$part_rows + $halo_rows}]
set south_row [expr {($first_row + $south_rows) * $row_height + $halo}]
set north_row [expr {$south_row + $buffer_height + $seam}]
set buffers_top [expr {$north_row + $buffer_height + $halo}]
set north_channel_low [expr {$row_height * ceil($buffers_top / $row_height - 1e-6)}]
set north_channel_high [expr {($die_rows - $part_rows - $halo_rows) * $row_height}]
set north_channel_rows [expr {round(($north_channel_high - $north_channel_low) / $row_height)}]
if {$north_channel_rows != $north_rows} {
  error "the north channel has $north_channel_rows rows, $north_rows expected"
}
set west_x [list $halo [expr {$halo + $buffer_width + $halo}]]
set east_x [list [expr {$width - 2 * ($buffer_width + $halo)}] [expr {$width - $buffer_width - $halo}]]
dict for {pair names} $pairs {
  lassign [split $pair _] row side
  set xs [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_row : $north_row}]
  set orient [expr {$row eq "south" ? "R0" : "MX"}]
  foreach name $names x $xs {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}
set centre_low [expr {[lindex $west_x 1] + $buffer_width + $halo}]
set centre_high [expr {[lindex $east_x 0] - $halo}]
puts [format "centre %.2f to %.2f um, %.2f um wide" $centre_low $centre_high [expr {$centre_high - $centre_low}]]

# KEEP-OUTS
# Rows go under the macros only, and the short rows between line buffers are dropped. The line
# buffers get their halos as blockages, so that the band's logic channels reach right up to the
# partitions.
cut_rows -row_min_width 20 -halo_width_x 0 -halo_width_y 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The halo rows beside the partitions go, with the rails that would follow them.
set halo_ys {}
for {set row 0} {$row < $halo_rows} {incr row} {
  lappend halo_ys [expr {round(($part_rows + $row) * $row_height * $dbu)}]
  lappend halo_ys [expr {round(($die_rows - $part_rows - 1 - $row) * $row_height * $dbu)}]
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] in $halo_ys} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "halo rows removed: $removed"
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
set track 0.42

# The pixel ports ride Metal5 over the line buffers to the centre, the input along the seam
# between the rows at the west edge and the output over the east pairs. Over a buffer, Metal5 is
# free between the macro grid's straps, 2 um wide at 4 um and 14 um above each 10 um step from the
# buffer's lower edge, so the pins keep 0.5 um clear of them.
proc tracks_between {low high} {
  global track
  set found {}
  for {set y [expr {ceil(($low + 0.5) / $track) * $track}]} {$y <= $high - 0.5} {set y [expr {$y + $track}]} {
    lappend found [format %.2f $y]
  }
  return $found
}
proc tracks_over_buffer {y0} {
  global buffer_height
  set found {}
  for {set step 0} {$step + 10.0 <= $buffer_height} {set step [expr {$step + 10.0}]} {
    lappend found {*}[tracks_between [expr {$y0 + $step + 6.0}] [expr {$y0 + $step + 14.0}]]
  }
  return $found
}
proc spread {slots count} {
  if {[llength $slots] < $count} { error "pins: $count pins for [llength $slots] free tracks" }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
  }
  return $chosen
}
set seam_low [expr {$south_row + $buffer_height}]
set seam_high [expr {$north_row}]

set inputs [lsort -dictionary [pins_matching {s_axis_*}]]
foreach name $inputs y [spread [tracks_between $seam_low $seam_high] [llength $inputs]] {
  place_pin -pin_name $name -layer Metal5 -location [list 0.36 $y] -pin_size {0.72 0.2}
}

# The north partitions' bands (bits 0 to 127) leave over the north row, the others over the south
# row, and the handshake along the seam.
set north_bits {}
set south_bits {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend north_bits "m_axis_tdata\[$bit\]"
  lappend south_bits "m_axis_tdata\[[expr {$bit + 128}]\]"
}
set handshake {m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast}
if {[lsort [pins_matching {m_axis_*}]] ne [lsort [concat $north_bits $south_bits $handshake]]} {
  error "the output port list differs from the RTL's"
}
set placed [concat \
  [lmap name [lreverse $north_bits] y [spread [tracks_over_buffer $north_row] 128] {list $name $y}] \
  [lmap name $handshake y [spread [tracks_between $seam_low $seam_high] 4] {list $name $y}] \
  [lmap name [lreverse $south_bits] y [spread [tracks_over_buffer $south_row] 128] {list $name $y}]]
foreach entry $placed {
  lassign $entry name y
  place_pin -pin_name $name -layer Metal5 -location [list [expr {$width - 0.36}] $y] -pin_size {0.72 0.2}
}

# The register port, clocks and resets come down the north channel, the test ports up the south one.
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
