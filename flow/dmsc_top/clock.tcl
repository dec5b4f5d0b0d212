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

# CLOCK GATES
# Each clock gate drives the root buffer of its own tree, which the tree builder puts at the centre
# of the gate's sinks, and the gate cell has the weakest drive. Placement left some gates far from
# that centre: in a trial of this floorplan, the global routes of u_cfg_cdc/active_clk loaded its
# gate with 0.18 pF, and at the fast corner its registers were clocked 1.7 ns after those of
# u_cfg_cdc/pending_clk, 1.1 ns of hold on the scan path between them. Each gate goes to the
# centre of its sinks' box, and legalization after the tree takes it to the nearest free site.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$box eq ""} { set box [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {$box eq ""} continue
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] old_x old_y
  set x [expr {($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $inst setLocation $x $y
  puts [format "clock gate %s: %d sinks, moved %.1f um to the centre of its sinks" [$inst getName] \
    [expr {[llength [$net getITerms]] - 1}] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds 8 sinks at most. Trunks
# get a buffer every 200 um.
# The trees get no non-default rule: in the band's channels global routing took the rule off one
# clock net at a time and restarted, and never finished.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
detailed_placement {*}$legalize_arguments

# SPLIT LEAVES AND WIDE FANOUTS
# The tree builder can leave a leaf whose registers lie in two groups far apart (in route 9, the
# leaf of u_linebuf/odd_word[64]_reg spanned 1,150 um and left that pin at 165 ps of slew at
# typical, against 150), and a short gated tree without buffers between its levels, whose root
# then drives 16 loads against Liberty's fanout limit of 8. The loads of each such net are split
# in x order at every gap over 200 um and after every 8th load. On a leaf the group nearest the
# driver stays on it and each other group gets a buffer at its centre; where that would leave the
# driver more than 8 loads, every group gets one.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_gap [expr {200 * $dbu}]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
    if {[[$iterm getMTerm] getName] ne "CLK"} { set leaf 0 }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups {}
  set group {}
  set last_x ""
  foreach load $loads {
    set x [lindex $load 0]
    if {[llength $group] && ([llength $group] == 8 || $x - $last_x > $split_gap)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last_x $x
  }
  lappend groups $group
  if {[llength $groups] < 2 || (!$leaf && [llength $loads] <= 8)} continue

  lassign [$driver getAvgXY] found driver_x driver_y
  set centres {}
  set nearest 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group { incr sum_x [lindex $load 0]; incr sum_y [lindex $load 1] }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lassign [lindex $centres end] x y
    lassign [lindex $centres $nearest] near_x near_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < abs($near_x - $driver_x) + abs($near_y - $driver_y)} {
      set nearest [expr {[llength $centres] - 1}]
    }
  }
  set kept [expr {$leaf ? $nearest : -1}]
  if {$kept >= 0 && [llength [lindex $groups $kept]] + [llength $groups] - 1 > 8} { set kept -1 }

  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $kept} continue
    lassign [lindex $centres $i] x y
    set inst [odb::dbInst_create $block $split_master clock_split_$split_index]
    $inst setLocation [expr {$x - [$split_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_split_net_$split_index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach load [lindex $groups $i] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr split_index
  }
  puts "clock split [$net getName]: [llength $loads] loads in [llength $groups] groups, [expr {$kept >= 0 ? "one kept on the driver" : "all buffered"}]"
}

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

# LATE PORT REGISTERS
# The tree of the ungated clock keeps its branch points in the spine, so a port register at an end
# of the band hangs on a leaf up to 1.6 mm away and arrives up to 0.7 ns after the mean of the clk
# registers. Each such leaf gives its late port registers a buffer chain of their own along the
# nearer logic channel, started higher up the same branch so that they arrive near the mean.
proc on_port_path {} {
  set cells {}
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [$end pin]]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [[[$end path] start_path] pin]]] 1
  }
  return $cells
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Buffers go every 300 um along a path down or up to the nearer channel, along it, and out to the
# loads. A chain within the spine or a band end runs straight.
proc chain_points {from to channel_y} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {abs($x1 - $x0) < 200.0} {
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  } else {
    set corners [list [list $x0 $y0] [list $x0 $channel_y] [list $x1 $channel_y] [list $x1 $y1]]
  }
  set points {}
  set carried 0.0
  for {set i 0} {$i < [llength $corners] - 1} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {$i + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set position [expr {300.0 - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
      set position [expr {$position + 300.0}]
    }
    set carried [expr {$length - ($position - 300.0)}]
  }
  lappend points [list $x1 $y1]
  return $points
}

proc tap_pin {net} {
  return [get_pins [[[$net getFirstOutput] getInst] getName]/X]
}

proc tap_points {net to channel_y} {
  global dbu
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [chain_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $to $channel_y]
}

proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return [expr {max($length, 1.0)}]
}

proc build_chain {name tap_net points pins} {
  global block master dbu
  set net $tap_net
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr index
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

proc remove_chain {name leaf_net pins} {
  global block
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach inst [$block getInsts] {
    if {![string match ${name}_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The buffers above a leaf, nearest first, up to the first cell that is not a buffer.
proc ancestors {net} {
  set found {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend found $net
    set net [[$inst findITerm A] getNet]
  }
  return [lrange $found 1 end]
}

set macro_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dmsc_part"} {
    lappend macro_y [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set macro_y [lsort -real $macro_y]
set south_channel [expr {[lindex $macro_y 0] - 50.0}]
set north_channel [expr {[lindex $macro_y end] + 50.0}]

branch_timing
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match u_part* [get_full_name $pin]]} { lappend clock_pins $pin }
}
set mean [mean_arrival $clock_pins]
set port_cells [on_port_path]
set late {}
foreach pin $clock_pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $port_cells $cell]} continue
  if {[get_property $pin arrival_max_rise] - $mean <= 0.25} continue
  dict lappend late [[sta::sta_to_db_pin $pin] getNet] $pin
}
set chain_index 0
dict for {leaf_net pins} $late {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set to [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
  set channel_y [expr {abs([lindex $to 1] - $south_channel) < abs([lindex $to 1] - $north_channel) ? $south_channel : $north_channel}]
  set before [mean_arrival $pins]
  set candidates [ancestors $leaf_net]
  set name late_clock_$chain_index

  # The first trial starts one level up and measures the chain's delay per micron. The second
  # starts at the ancestor that this rate puts nearest the mean, and is kept if it comes nearer.
  set trials [list [lindex $candidates 0]]
  set results {}
  for {set trial 0} {$trial < 2} {incr trial} {
    set tap [lindex $trials $trial]
    set points [tap_points $tap $to $channel_y]
    build_chain $name $tap $points $pins
    branch_timing
    set arrival [mean_arrival $pins]
    lappend results [expr {abs($arrival - $mean)}]
    if {$trial == 1} break
    set tap_arrival [get_property [tap_pin $tap] arrival_max_rise]
    set rate [expr {($arrival - $tap_arrival) / [path_length $points]}]
    set best $tap
    set best_error [expr {abs($arrival - $mean)}]
    foreach net $candidates {
      set predicted [expr {[get_property [tap_pin $net] arrival_max_rise] + $rate * [path_length [tap_points $net $to $channel_y]]}]
      if {abs($predicted - $mean) < $best_error} { set best $net; set best_error [expr {abs($predicted - $mean)}] }
    }
    if {$best eq $tap} break
    lappend trials $best
    remove_chain $name $leaf_net $pins
  }
  set kept [expr {[lindex $results end] <= [lindex $results 0] ? [llength $results] - 1 : 0}]
  if {[lindex $results $kept] >= $before - $mean} {
    remove_chain $name $leaf_net $pins
    branch_timing
    puts [format "late port registers: %d on %s stay at %.3f ns, since no chain brought them nearer the mean" \
      [llength $pins] [$leaf_net getName] $before]
    incr chain_index
    continue
  }
  if {$kept != [llength $results] - 1} {
    remove_chain $name $leaf_net $pins
    set tap [lindex $trials $kept]
    build_chain $name $tap [tap_points $tap $to $channel_y] $pins
    branch_timing
    set arrival [mean_arrival $pins]
  }
  puts [format "late port registers: %d on %s from %.3f to %.3f ns against a mean of %.3f ns, tapped at %s" \
    [llength $pins] [$leaf_net getName] $before $arrival $mean [$tap getName]]
  incr chain_index
}
