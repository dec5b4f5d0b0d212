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
proc buffer_channel_ports {} {
  global buffered_ports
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
  return [dict values $nets]
}
