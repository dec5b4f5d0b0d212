# Stitch the scan flops into chains, one clock domain per chain, in location order.
source $::env(FLOW_DIR)/common/synchronizers.tcl

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A port is still free while a tie cell drives it, directly or through synthesis buffers.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} { return 1 }
    if {[string match sg13g2_buf_* [$master getName]]} {
      set input [[$iterm getInst] findITerm A]
      return [expr {[$input getNet] ne "NULL" && [tied [$input getNet]]}]
    }
    return 0
  }
  return 0
}

proc stitch_chains {domains column_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Free scan ports: inputs that drive nothing yet and outputs still tied low
  set inputs {}
  set outputs {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
      if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend inputs [list $index $term] }
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$term getName] -> index]} {
      if {$net ne "NULL" && [tied $net]} { lappend outputs [list $index $term] }
    }
  }
  set inputs [lsort -integer -index 0 $inputs]
  set outputs [lsort -integer -index 0 $outputs]
  set enable [[$block findBTerm scan_en] getNet]
  set first_stages [synchronizer_first_stages $::build/modules.txt]
  puts "synchronizer first stages: [llength $first_stages]"

  set chain 0
  foreach {clock count} $domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set column [expr {int($x / ($column_width * $dbu))}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend flops [list $column $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set total [llength $flops]
    if {$total < $count} { error "stitch: $total scan flops on $clock for $count chains" }
    for {set part 0} {$part < $count} {incr part} {
      if {$chain >= [llength $inputs] || $chain >= [llength $outputs]} { error "stitch: no free scan port for chain $chain" }
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set segment [lrange $flops $first $last]

      # A chain that ends on a synchronizer's first stage drives a port from a metastable flop.
      # Such a flop moves to the place of the nearest earlier flop that is no first stage.
      for {set end [expr {[llength $segment] - 1}]} {$end >= 0} {incr end -1} {
        if {[lindex $segment $end 2] ni $first_stages} break
      }
      if {$end < 0} { error "stitch: chain $chain holds only synchronizer first stages" }
      set tail [lindex $segment $end]
      set segment [linsert [lreplace $segment $end $end] end $tail]
      set previous [[lindex $inputs $chain 1] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        [lindex $inputs $chain 1] connect $previous
      }
      foreach entry $segment {
        set inst [lindex $entry 3]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [net_of $block [$inst findITerm Q]]
      }
      set out [lindex $outputs $chain 1]
      $out disconnect
      $out connect $previous
      puts "scan chain $chain on $clock: [expr {$last - $first + 1}] flops, [[lindex $inputs $chain 1] getName] to [$out getName]"
      incr chain
    }
  }

  # Tie cells and their buffers left without a load, until none is left
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
