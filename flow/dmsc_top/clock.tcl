# ROOT BUFFERS
# The clock ports' buffers at the north end of the spine are the roots of the trees. The tree
# builder skips a net whose driver is a buffer that timing repair inserted, so they are marked as
# the netlist's own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk reg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setSourceType NETLIST
    puts "clock root [[$iterm getInst] getName] on $port"
  }
}
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root findITerm X] getNet]

# PARTITION CLOCK PINS
# The tree builder delayed the partitions' clock pins to the top's register latency, which puts
# their registers a whole insertion delay after the broadcast launch registers. The pins are
# therefore left out of the tree and get a branch of their own below.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmsc_part"} { lappend parts $inst }
}
set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
foreach part $parts {
  [$part findITerm clk] disconnect
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds 8 sinks at most. Trunks
# get a buffer every 200 um.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -repair_clock_nets
detailed_placement {*}$legalize_arguments

# PARTITION BRANCH
# A partition captures at its pin's arrival plus its own insertion delay (root gate and internal
# tree, the mean register arrival of its clock report). The branch is a chain of buffers in the
# spine, then one buffer beside each partition's pin. Its length is chosen at the slow corner so
# that the partitions' registers meet the broadcast launch registers.
set report [read [open $::env(BUILD_DIR)/../dmsc_part/6_final.clock.json]]
regexp {"slow": \{\s*"mean_ns": ([0-9.]+)} $report -> insertion
set master [[ord::get_db] findMaster sg13g2_buf_16]
set spine_x [expr {[[$block getDieArea] xMax] / 2}]
set spine_y 0
foreach part $parts {
  set pin [[$part findITerm clk] getBBox]
  set spine_y [expr {$spine_y + ([$pin yMin] + [$pin yMax]) / 2 / [llength $parts]}]
}

proc branch_buffer {name x y input} {
  global block master
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc build_branch {length} {
  global block parts spine_x spine_y root_net
  set net [branch_buffer partition_clock_root $spine_x $spine_y $root_net]
  for {set i 0} {$i < $length} {incr i} {
    set net [branch_buffer partition_clock_delay_$i $spine_x $spine_y $net]
  }
  foreach part $parts {
    set pin [[$part findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$spine_y < [$pin yMin] ? [$pin yMin] - 5000 : [$pin yMax] + 5000}]
    set leaf [branch_buffer partition_clock_[$part getName] $x $y $net]
    [$part findITerm clk] connect $leaf
  }
}

proc remove_branch {} {
  global block parts
  foreach part $parts { [$part findITerm clk] disconnect }
  foreach inst [$block getInsts] {
    if {![string match partition_clock_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc pin_arrival {} {
  global parts
  set sum 0.0
  foreach part $parts {
    set sum [expr {$sum + [get_property [get_pins [$part getName]/clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $parts]}]
}

proc launch_arrival {} {
  set pins [get_pins -of_objects [get_cells u_bcast/*] -filter "name == CLK"]
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc branch_timing {} {
  detailed_placement {*}$::legalize_arguments
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return [list [pin_arrival] [launch_arrival]]
}

# One buffer's delay comes from two trial lengths, and the third is the one kept.
build_branch 0
lassign [branch_timing] short launch
remove_branch
build_branch 4
lassign [branch_timing] long launch
remove_branch
set target [expr {$launch - $insertion}]
set step [expr {($long - $short) / 4.0}]
set length [expr {max(0, round(($target - $short) / $step))}]
build_branch $length
lassign [branch_timing] arrival launch
puts [format "partition branch: %d buffers, pins at %.3f ns, launch registers at %.3f ns, insertion %.3f ns, capture %.3f ns" \
  $length $arrival $launch $insertion [expr {$arrival + $insertion}]]
