source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(DATABASE)
set free_test_pins 0
set ::clock_tree_built 1
read_constraints

# EDIT FOR A BAD INPUT
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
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
