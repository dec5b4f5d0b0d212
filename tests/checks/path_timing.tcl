source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(DATABASE)
set free_test_pins 0
set ::clock_tree_built 1
read_constraints

# EDIT FOR A BAD INPUT
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}

# FUNCTIONAL PATHS
# The functional constraints still give the scan ports a budget, and the kit's scan flops check SCD
# whatever SCE holds. With scan_en held at 0 every scan flop takes D and the tester is detached,
# so the SCD checks are switched off and the paths to scan_out are set aside before the worst
# paths are ranked. A scan flop whose SCE is not held at 0 stops the report.
if {[info exists ::env(FUNCTIONAL_PATHS)] && $::env(FUNCTIONAL_PATHS)} {
  set flops 0
  foreach pin [get_pins -quiet -hierarchical */SCD] {
    set flop [get_cells -of_objects $pin]
    set enable [get_pins -of_objects $flop -filter "lib_pin_name == SCE"]
    if {[llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "0"} {
      error "SCE of [get_full_name $flop] is not held at 0"
    }
    set_disable_timing -from CLK -to SCD $flop
    incr flops
  }
  set scan_outputs [get_ports -quiet scan_out*]
  if {[llength $scan_outputs]} {
    if {!$flops} {
      error "scan outputs without scan flops"
    }
    set_false_path -to $scan_outputs
  }
  puts "functional paths: SCD checks off on $flops flops, [llength $scan_outputs] scan outputs set aside"
}

# PARASITICS
if {$::env(SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# REPORTS
# A report names a register by its pin, so the start is taken as its instance, and a port as itself.
proc start_of {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_cells [file dirname [string map {[ \\[ ] \\]} $name]]]
}

set out $::env(OUT)
file delete $out
switch $::env(REPORT) {
  worst {
    report_checks -path_delay max -path_group clk -group_path_count $::env(PATHS) -endpoint_path_count 1 \
      -format json > $out
  }
  pairs {
    set pairs [open $::env(PAIRS)]
    while {[gets $pairs line] >= 0} {
      lassign [split $line "\t"] from to
      set end [get_ports -quiet $to]
      if {![llength $end]} {
        set end [get_pins [string map {[ \\[ ] \\]} $to]]
      }
      report_checks -path_delay max -from [start_of $from] -to $end -format json >> $out
    }
    close $pairs
  }
  endpoints {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $out
  }
  default {
    error "unknown report $::env(REPORT)"
  }
}
