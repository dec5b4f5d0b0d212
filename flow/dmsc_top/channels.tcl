# PLAIN CHANNELS
# The plain channels reach from the band to the die's north and south edges between the partitions
# of a row. The flow places their buffers itself, fixed on free sites of their rows. Hard blockages
# keep every other cell out of global placement, and exclusive regions whose groups hold only those
# buffers keep them out of legalization.
proc plain_channels {} {
  set block [ord::get_db_block]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmsc_part"} { lappend parts [$inst getBBox] }
  }
  set channels {}
  foreach west $parts {
    foreach east $parts {
      if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} continue
      set name [expr {[$west yMin] == [[$block getDieArea] yMin] ? "plain_channel_south" : "plain_channel_north"}]
      set region [$block findRegion $name]
      set group [expr {$region eq "NULL" ? "NULL" : [lindex [$region getGroups] 0]}]
      lappend channels [list [odb::new_Rect [$west xMax] [$west yMin] [$east xMin] [$west yMax]] $group $name]
    }
  }
  if {[llength $channels] != 2} { error "channels: [llength $channels] plain channels, 2 expected" }
  return $channels
}

# After global placement, the blockages make way for the regions.
proc fence_channels {} {
  set block [ord::get_db_block]
  foreach entry [plain_channels] {
    lassign $entry channel group name
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == [$channel xMin] && [$box yMin] == [$channel yMin] && [$box xMax] == [$channel xMax] && [$box yMax] == [$channel yMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
        $group addInst $inst
      }
    }
    puts "$name: [llength [$group getInsts]] buffers"
  }
  fence_wrappers
}

# Free sites for a cell of the given width in a channel's rows, nearest to a point first
proc channel_slots {channel width x y} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$channel xMin] || [$box xMax] > [$channel xMax] || [$box yMin] < [$channel yMin] || [$box yMax] > [$channel yMax]} continue
    set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set site [[$row getSite] getWidth]
    for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left $site} {
      set free 1
      foreach span $used {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} { set free 0; break }
      }
      if {$free} { lappend slots [list [expr {abs([$box yMin] - $y) + abs($left - $x)}] $left [$box yMin] [$row getOrient]] }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Ports at a channel's die edge, in the order of their position along it
proc channel_ports {channel} {
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x <= [$channel xMin] || $x >= [$channel xMax] || $y < [$channel yMin] || $y > [$channel yMax]} continue
    lappend ports [list $x $term $net]
  }
  return [lsort -integer -index 0 $ports]
}

proc fix_in_slot {inst slot group} {
  lassign $slot distance x y orient
  if {$group ne "NULL"} { $group addInst $inst }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Each channel port gets a fixed buffer at the channel's band end. Placement then pulls the port's
# logic to the band and not a partition's height up the channel and over a partition, and the long
# net runs straight up the channel. The clock ports count too: before the tree, a clock net pulls all its flops
# towards its port. Their buffers are the roots of the trees, at the north end of the spine.
# An output's buffer drives the port alone, so that the other loads of its net stay where they are.
set buffered_ports {}
set edge_ports_buffered 0
proc buffer_channel_ports {} {
  global buffered_ports edge_ports_buffered
  if {!$edge_ports_buffered} {
    buffer_edge_ports
    set edge_ports_buffered 1
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach entry [plain_channels] {
    lassign $entry channel group name
    set band_end [expr {[$channel yMin] == [$die yMin] ? [$channel yMax] : [$channel yMin]}]
    set count 0
    foreach port [channel_ports $channel] {
      lassign $port x term net
      set port_name [$term getName]
      if {![llength [$net getITerms]] || [tied $net] || $port_name in $buffered_ports} continue
      set cell [expr {$port_name in $clock_ports ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      set master [[ord::get_db] findMaster $cell]
      set slot [lindex [channel_slots $channel [$master getWidth] $x $band_end] 0]
      if {$slot eq ""} { error "channels: no free site for the buffer of $port_name" }
      set buffer_name channel_[string map {[ _ ] {}} $port_name]
      if {[$term getIoType] eq "OUTPUT"} {
        # The net inside takes a name of its own and the port keeps its name on its new net: a net
        # inside with the port's name became the port in the written netlist, tied to the port's
        # real driver by an assign, and the sign-off read a loop and two drivers on each such port.
        set inst [odb::dbInst_create $block $master $buffer_name]
        $net rename ${buffer_name}_in
        set port_net [odb::dbNet_create $block $port_name]
        $term disconnect
        $term connect $port_net
        [$inst findITerm X] connect $port_net
        [$inst findITerm A] connect $net
      } else {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $buffer_name]]
      }
      fix_in_slot $inst $slot $group
      lappend buffered_ports $port_name
      incr count
    }
    puts "channel buffers: $count at ([expr {[$channel xMin] / 1000.0}], [expr {[$channel yMin] / 1000.0}])"
  }
}

# Port buffers and the repeaters of repair that lie in a channel, even in part, are fixed on the
# nearest free sites, since legalization keeps out of the channels. Legalization moves any other
# cell out. The port buffer of csr_ack, 2 um from the channel's edge, had its centre on that edge
# and could be legalized nowhere (DPL-0036).
proc place_channel_cells {} {
  set block [ord::get_db_block]
  foreach entry [plain_channels] {
    lassign $entry channel group name
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax] || [$box yMax] <= [$channel yMin] || [$box yMin] >= [$channel yMax]} continue
      set slot [lindex [channel_slots $channel [[$inst getMaster] getWidth] [$box xMin] [$box yMin]] 0]
      if {$slot eq ""} { error "channels: no free site for [$inst getName]" }
      fix_in_slot $inst $slot $group
      incr count
    }
    puts "cells fixed in the channel at ([expr {[$channel xMin] / 1000.0}], [expr {[$channel yMin] / 1000.0}]): $count"
  }
}

# Nets with a pin on a channel's buffers. Timing repair on global routes legalizes each new cell
# within 500 sites and 100 rows of where it puts it, and only the channel's own buffers may go in a
# channel. In a trial of this floorplan, hold repair put a delay cell on the net from the port
# csr_wdata[15] to its channel buffer, halfway up the north channel, and stopped when it could not
# legalize it (DPL-0036). The back end keeps repair off these nets.
proc channel_nets {} {
  set nets {}
  foreach entry [plain_channels] {
    lassign $entry channel group name
    if {$group eq "NULL"} { error "channels: $name has no group" }
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
      }
    }
  }
  foreach entry [edge_port_buffers] {
    set net [lindex $entry 2]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# WRAPPER LOGIC
# Each pair of line buffers faces a stretch of logic channel that holds the pair's write registers,
# read capture and guide lane select, so that a channel carries only its own buffers' lanes and
# write data. Global placement with a region for each stretch diverged (GPL-0304), and as fences
# the stretches left the repeaters and port buffers over the line buffers no legal site within the
# legalizer's reach (DPL-0036). So the wrapper cells are moved into their stretch after global
# placement, and legalization then keeps them there.
proc plain_name {name} { return [string map [list \\ ""] $name] }

proc wrapper_cells {macro} {
  regexp {(g_raw|g_guide)\[(\d)\]} [plain_name $macro] -> ring index
  set patterns [list [format {u_linebuf/%s\[%d\].*} $ring $index] [format {u_linebuf/%s_write\[%d\].*} $ring $index]]
  set word [expr {$ring eq "g_raw" ? "raw_wdata" : "guide_wdata"}]
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend patterns [format {u_linebuf/%s\[%d\]_reg*} $word $bit]
    if {$ring eq "g_raw"} {
      lappend patterns [format {u_linebuf/even_word\[%d\]_reg*} $bit] [format {u_linebuf/odd_word\[%d\]_reg*} $bit]
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend cells $inst; break }
    }
  }

  # The raw ring's lane selects go with the words they read, so that only the selected lanes
  # leave the channel: the logic in the fan-in of the lane registers, back to the word registers.
  if {$ring eq "g_raw"} {
    set lanes {}
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend lanes [format "u_linebuf/even_lane\[%d\]_reg" [expr {16 * $index + $bit}]]
      lappend lanes [format "u_linebuf/ring_rows\[%d\]_reg" [expr {32 * $index + 16 + $bit}]]
    }
    set members [dict create]
    foreach inst $cells { dict set members $inst 1 }
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[plain_name [$inst getName]] in $lanes} { lappend front $inst }
    }
    if {[llength $front] != 32} { error "wrappers: [llength $front] lane registers of $macro, 32 expected" }
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
          if {$depth == 0 && [[$iterm getMTerm] getName] ne "D"} continue
          foreach source [[$iterm getNet] getITerms] {
            set peer [$source getInst]
            if {![$source isOutputSignal] || [dict exists $members $peer]} continue
            set master [$peer getMaster]
            if {[$master isBlock] || [$master isSequential] || [$peer getPlacementStatus] eq "FIRM"} continue
            dict set members $peer 1
            lappend cells $peer
            lappend next $peer
          }
        }
      }
      set front $next
    }
  }
  return $cells
}

# Line buffers by row and side of the die's centre lines, by their own centres
proc buffer_pairs {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] + [$box yMax] < 2 * $centre_y ? "south" : "north"}]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? "west" : "east"}]
    dict lappend pairs ${row}_$side $inst
  }
  if {[dict size $pairs] != 4} { error "wrappers: line buffers in [dict size $pairs] pairs, 4 expected" }
  return $pairs
}

proc fence_wrappers {} {
  global row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(10.0 * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round($::site_width * $dbu)}]
  set die [$block getDieArea]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set south_edge [$die yMin]
  set north_edge [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmsc_part"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $centre_y} { set south_edge [expr {max($south_edge, [$box yMax])}] }
    if {[$box yMin] >= $centre_y} { set north_edge [expr {min($north_edge, [$box yMin])}] }
  }
  dict for {pair insts} [buffer_pairs] {
    set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
    set x0 [expr {($x0 + $site - 1) / $site * $site}]
    set x1 [expr {$x1 / $site * $site}]
    if {[string match south_* $pair]} {
      set y0 [expr {($south_edge + $row - 1) / $row * $row}]
      set y1 [expr {[[[lindex $insts 0] getBBox] yMin] - $halo}]
    } else {
      set y0 [expr {[[[lindex $insts 0] getBBox] yMax] + $halo}]
      set y1 [expr {$north_edge / $row * $row}]
    }
    set area 0.0
    set cells {}
    foreach macro $insts {
      foreach inst [wrapper_cells [$macro getName]] {
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }

    # Every wrapper cell is placed again, in the pair's stretch of the channel, on rows taken in
    # turn. First each cell with a pin on the pair's buffers goes to the centre of those pins, so
    # that the read capture and write data registers stand in front of their data pins. Then each
    # other cell goes to the centre of its connections in the pair, three times over, deepest in
    # the list first. Scan pins and nets of more than 8 pins (enables, selects) are not counted.
    # In dmsc_top_place_5, where placement's own places were kept for the registers, read capture
    # registers stood hundreds of micrometres from their data pins, the lane selects stayed at the
    # centre's edge so that all 128 word bits of a raw buffer crossed one cut, and the write lane
    # registers, drawn together by their shared enable, spanned 263 um to their word registers on
    # the median (112 um now).
    set in_pair [dict create]
    foreach inst $cells { dict set in_pair $inst 1 }
    set rows [expr {($y1 - $y0) / $row}]
    set index 0
    set placed [dict create]
    foreach pass {macros cells cells cells} {
      foreach inst [expr {$pass eq "macros" ? $cells : [lreverse $cells]}] {
        if {$pass eq "cells" && [dict exists $placed $inst] && [dict get $placed $inst] eq "macros"} continue
        set sum_x 0.0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
          if {$pass eq "cells" && [llength [$net getITerms]] > 8} continue
          foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [[$other getMTerm] getName] in {SCD SCE}} continue
            if {$pass eq "macros" && $peer ni $insts} continue
            if {$pass eq "cells" && ![dict exists $in_pair $peer]} continue
            lassign [$other getAvgXY] found x y
            if {!$found} continue
            set sum_x [expr {$sum_x + $x}]
            incr count
          }
        }
        if {$count == 0} continue
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max(round($sum_x / $count) - $width / 2, $x0), $x1 - $width)}]
        set y [expr {$y0 + ($index % $rows) * $row}]
        $inst setLocation $x $y
        dict set placed $inst $pass
        incr index
      }
    }
    # A cell with no connection counted is only clamped into the stretch.
    foreach inst $cells {
      if {[dict exists $placed $inst]} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}] [expr {$y0 + ($index % $rows) * $row}]
      incr index
    }
    set moved [llength $cells]

    # Buffers that placement put on the way to these cells alone follow them.
    for {set round 0} {$round < 3} {incr round} {
      foreach inst [$block getInsts] {
        if {[dict exists $in_pair $inst] || [$inst getPlacementStatus] eq "FIRM"} continue
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
        set sum_x 0.0
        set loads 0
        set others 0
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          if {![dict exists $in_pair [$load getInst]]} { incr others; break }
          lassign [$load getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          incr loads
        }
        if {$others || !$loads} continue
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {min(max(round($sum_x / $loads) - $width / 2, $x0), $x1 - $width)}] \
          [expr {$y0 + ($index % $rows) * $row}]
        incr index
        dict set in_pair $inst 1
        lappend cells $inst
      }
    }
    if {![llength $cells]} { error "wrappers: no wrapper cells for $pair" }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "wrapper %s: %d cells, %d placed again, %.1f%% of %.2f x %.2f um" $pair \
      [llength $cells] $moved [expr {100.0 * $area / $box_area}] \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  }

  # TIE CELLS
  # Each tie cell was placed beside its load before the loads above moved, and legalization then
  # took some of them across the band. Each goes back beside its load.
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} continue
        set peer [$load getInst]
        if {[[$peer getMaster] isBlock]} {
          # A macro pin lies on the macro's edge; the tie goes to the channel in front of it.
          set box [$peer getBBox]
          set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $halo - $row : [$box yMax] + $halo}]
        }
        $inst setLocation $x $y
        incr ties
        break
      }
    }
  }
  puts "tie cells moved beside their loads: $ties"
  share_ties 25.0 8
}

# SHARED TIE CELLS
# Tie insertion gives every tie input a cell of its own: about 5,000 at the top, mostly the
# RESET_B pins of flops without a reset and the line buffers' test pins. In a trial of the 739-row
# outline (dmsc_top_place_4), 104 of the 282 nets at the busiest cut of the south logic channel
# were tie nets, since legalization pushed each tie up to 170 um along the full channel. Each tie
# input joins the nearest tie cell of its kind whose first load lies within radius_um and that has
# fewer than fanout loads, the library's fanout limit; a tie cell left without loads is removed,
# and each tie that stays goes to the centre of its loads.
proc share_ties {radius_um fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($radius_um * $dbu)}]
  set entries {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_tie*} $master]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} continue
    lassign [$inst getLocation] x y
    lappend entries [list $x $y $inst $master $net [lindex $loads 0]]
  }
  set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  set keepers [dict create]
  set places [dict create]
  set removed 0
  foreach entry $entries {
    lassign $entry x y inst master net load
    set gx [expr {$x / $radius}]
    set gy [expr {$y / $radius}]
    set best ""
    set best_distance [expr {$radius + 1}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $master [expr {$gx + $dx}] [expr {$gy + $dy}]]
        if {![dict exists $keepers $key]} continue
        foreach keeper [dict get $keepers $key] {
          lassign $keeper kx ky kinst knet
          if {[llength [$knet getITerms]] > $fanout} continue
          set distance [expr {abs($kx - $x) + abs($ky - $y)}]
          if {$distance < $best_distance} { set best $knet; set best_distance $distance }
        }
      }
    }
    if {$best ne ""} {
      $load disconnect
      $load connect $best
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict with places $best { incr sum_x $x; incr sum_y $y; incr count }
      incr removed
    } else {
      dict lappend keepers [list $master $gx $gy] [list $x $y $inst $net]
      dict set places $net [dict create inst $inst sum_x $x sum_y $y count 1]
    }
  }
  # The places summed are the ties' own, beside their loads or in front of a macro pin.
  dict for {net place} $places {
    dict with place {
      if {$count > 1} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
    }
  }
  set kept [dict size $places]
  puts "tie cells shared: $kept kept, $removed removed"
}

# PORT BUFFERS OF THE PIXEL PORTS
# The pixel ports ride Metal5 over the line buffers, so each gets a buffer fixed at the centre's
# edge level with its pin, before global placement. Their port nets are kept from repair: with
# the buffers left to buffer_ports at the pins, where no row lies within a millimetre, repair
# strung the output nets through the east logic channels.
proc edge_port_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach term [$block getBTerms] {
    if {![string match {[sm]_axis_*} [$term getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq "sg13g2_antennanp"} continue
      if {![string match sg13g2_buf_* $master]} { error "channels: port [$term getName] reaches $master, a buffer expected" }
      lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1} { error "channels: port [$term getName] has [llength $buffers] buffers, one expected" }
    set inst [lindex $buffers 0]
    lappend found [list $term $inst $net]
  }
  return $found
}

proc buffer_edge_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(10.0 * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set site [expr {round($::site_width * $dbu)}]
  set west_edge [[$block getDieArea] xMin]
  set east_edge [[$block getDieArea] xMax]
  dict for {pair insts} [buffer_pairs] {
    foreach inst $insts {
      set box [$inst getBBox]
      if {[string match *_west $pair]} { set west_edge [expr {max($west_edge, [$box xMax] + $halo)}] }
      if {[string match *_east $pair]} { set east_edge [expr {min($east_edge, [$box xMin] - $halo)}] }
    }
  }
  set west_edge [expr {($west_edge + $site - 1) / $site * $site}]
  set east_edge [expr {$east_edge / $site * $site}]
  set orients [dict create]
  foreach entry [$block getRows] { dict set orients [[$entry getBBox] yMin] [$entry getOrient] }
  set taken [dict create]
  set count 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match {[sm]_axis_*} $name]} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set pin [$term getBBox]
    set y [expr {(([$pin yMin] + [$pin yMax]) / 2) / $row * $row}]
    set west [expr {[$pin xMin] < ($west_edge + $east_edge) / 2}]
    set master [[ord::get_db] findMaster [expr {$west ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set width [$master getWidth]
    set x [expr {$west ? $west_edge : $east_edge - $width}]
    while {[dict exists $taken "$x $y"]} { set x [expr {$west ? $x + $width : $x - $width}] }
    for {set step 0} {$step < $width} {incr step $site} { dict set taken "[expr {$west ? $x + $step : $x - $step}] $y" 1 }
    set buffer_name pixel_[string map {[ _ ] {}} $name]
    if {[$term getIoType] eq "OUTPUT"} {
      set inst [odb::dbInst_create $block $master $buffer_name]
      $net rename ${buffer_name}_in
      set port_net [odb::dbNet_create $block $name]
      $term disconnect
      $term connect $port_net
      [$inst findITerm X] connect $port_net
      [$inst findITerm A] connect $net
    } else {
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [$master getName] -net [$net getName] -buffer_name $buffer_name]]
      set port_net $net
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $port_net setDoNotTouch 1
    incr count
  }
  puts "pixel port buffers at the centre's edges: $count"
}
