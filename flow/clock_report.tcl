set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/common/corners.tcl
open_stage $::env(DATABASE)
set ::clock_tree_built 1
set free_test_pins 0
read_constraints

# PARASITICS
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Timing sees the extracted wires only once they are read back.
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
  file delete $::env(OUT).spef
} else {
  estimate_parasitics -placement
}

# REGISTERS ON PORT PATHS
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set on_port_path {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set on_port_path [get_full_name [get_cells -of_objects [$end pin]]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [[[$end path] start_path] pin]
  dict set on_port_path [get_full_name [get_cells -of_objects $start]] 1
}

# CLOCK PINS
set out [open $::env(OUT) w]
puts $out "corner\tpin\tclock\tkind\tport_path\tarrival_ns\tslew_ns"
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set cell [get_full_name $inst]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]

  # A pin reached by several clocks lists them all, and one reached by none reads "-", so that the
  # report can fail on it.
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_property $clock name] }
  set clocks [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}]
  puts $out "$::env(CORNER)\t[get_full_name $pin]\t$clocks\t$kind\t[dict exists $on_port_path $cell]\t$arrival\t$slew"
}
close $out
puts "clock pins written to $::env(OUT)"
