# OUTLINE
# The width is a whole number of 0.48 um tracks, so a mirrored copy keeps its pins on the top's tracks.
# The height is a whole number of rows, so that the top's rows meet the partitions' edges, and it is
# the most rows that still hold at least 52% of the area free of banks and halos. On release 1.1's
# final placement (512,058 um2 of cells) 264 rows give 52.35% and 265 give 51.95%. Utilization rises
# as rows are taken out, so the rule is applied again on each final placement and can only lower
# the count. The core keeps one row at each edge.
set width 2020.32
set rows 264
set height [expr {$rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 4.8 3.78 [expr {$width - 4.8}] [expr {$height - 3.78}]] -site $site
source $::env(TECH_DIR)/tracks.tcl

# BANKS
# Both banks sit along the north (outer) edge with their pin edge down, facing the logic strip
# along the pin edge; the logic column east of them holds the rest of the logic.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
if {[llength $banks] != 2} { error "expected two RM_IHPSG13_1P_2048x64_c2_bm_bist banks, found [llength $banks]" }
set halo 10.0
set bank_width 784.48
set bank_height 626.7
set top_row [expr {$row_height * floor(($height - $row_height) / $row_height)}]
set bank_y [expr {$row_height * floor(($top_row - $bank_height) / $row_height)}]
set second_x [expr {$site_width * ceil((4.8 + $bank_width + $halo) / $site_width)}]
place_macro -macro_name [lindex $banks 0] -location [list 4.8 $bank_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $second_x $bank_y] -orientation R0 -exact

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin is on the south (pin) edge, at its east end, which lies nearest the die's centre
# line in the R0 copy. The clock pin is in the middle of the group. At 2 tracks apart the 201 pins
# took half of the 394 um window, and their port buffers and diodes five rows of the pin corner;
# at 4 tracks they spread over the window.
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
}
set_io_pin_constraint -region bottom:[expr {round(0.8 * $width)}]-[expr {round($width - 10)}] -pin_names $pins
place_pins -hor_layers [dict get $levels $level pins_horizontal] -ver_layers [dict get $levels $level pins_vertical] \
  -min_distance 4 -min_distance_in_tracks
