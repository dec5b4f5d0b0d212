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

# Clock branch of a flop: the net that a clock gate or a port drives, through buffers
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Flops grouped by clock branch, each group in the order given, the groups in the order of their
# mean place in it. Each entry gains its branch.
proc order_by_branch {flops} {
  set groups {}
  set index 0
  foreach entry $flops {
    set branch [clock_branch [lindex $entry 3]]
    dict lappend groups $branch [linsert $entry end $branch]
    dict incr sums $branch $index
    incr index
  }
  set keys {}
  dict for {branch members} $groups {
    lappend keys [list [expr {double([dict get $sums $branch]) / [llength $members]}] $branch]
  }
  set ordered {}
  foreach key [lsort -real -index 0 $keys] {
    lappend ordered {*}[dict get $groups [lindex $key 1]]
  }
  return [list $ordered [llength $keys]]
}

# A synchronizer's first stage may feed scan inputs besides its second stage, but no lockup latch.
# A first stage that ends its branch within a chain moves behind the nearest earlier flop of that
# branch that is no first stage.
proc clear_branch_ends {segment first_stages} {
  for {set end 0} {$end < [llength $segment] - 1} {incr end} {
    set branch [lindex $segment $end 4]
    if {[lindex $segment $end+1 4] eq $branch || [lindex $segment $end 2] ni $first_stages} continue
    for {set other [expr {$end - 1}]} {$other >= 0 && [lindex $segment $other 4] eq $branch} {incr other -1} {
      if {[lindex $segment $other 2] ni $first_stages} break
    }
    if {$other < 0 || [lindex $segment $other 4] ne $branch} {
      error "stitch: branch $branch ends on synchronizer first stages only"
    }
    set moved [lindex $segment $other]
    set segment [linsert [lreplace $segment $other $other] $end $moved]
  }
  return $segment
}

# LOCKUP LATCH
# The latch opens while the launching flop's clock is low, so a shifted bit reaches the next branch
# half a cycle after its launch and shift hold does not depend on the skew between the branches.
# It stands at the launching flop, so that the long wire to the next branch hangs on the latch and
# not on the flop's functional output.
proc lockup_latch {block name launch data} {
  global tie_high
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] ${name}_tie]
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm [lindex $tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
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

  # A level that sets scan_branches orders each domain by clock branch, with a lockup latch at
  # every change of branch along a chain.
  set by_branch [expr {[info exists ::scan_branches] && $::scan_branches}]
  set latches 0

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
    if {$by_branch} {
      lassign [order_by_branch $flops] flops branches
      puts "scan domain $clock: $branches clock branches"
    }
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
      if {$by_branch} { set segment [clear_branch_ends $segment $first_stages] }
      set previous [[lindex $inputs $chain 1] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        [lindex $inputs $chain 1] connect $previous
      }
      set launch ""
      set chain_latches 0
      foreach entry $segment {
        set inst [lindex $entry 3]
        [$inst findITerm SCE] connect $enable
        if {$by_branch && $launch ne "" && [lindex $launch 4] ne [lindex $entry 4]} {
          set previous [lockup_latch $block scan_lockup_${chain}_$chain_latches [lindex $launch 3] $previous]
          incr chain_latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [net_of $block [$inst findITerm Q]]
        set launch $entry
      }
      set out [lindex $outputs $chain 1]
      $out disconnect
      $out connect $previous
      set message "scan chain $chain on $clock: [expr {$last - $first + 1}] flops, [[lindex $inputs $chain 1] getName] to [$out getName]"
      if {$by_branch} { append message ", $chain_latches lockup latches" }
      puts $message
      incr latches $chain_latches
      incr chain
    }
  }
  if {$by_branch} { puts "lockup latches: $latches" }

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
