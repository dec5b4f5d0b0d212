yosys -import
package require json

source $::env(TECH_DIR)/tech.tcl
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]

# CELLS AND MACROS
foreach lib $slow_libs { read_liberty -lib $lib }

# SOURCES
set slang_args [list --top $top --keep-hierarchy]
foreach dir [dict get $design inc] { lappend slang_args -I $dir }
if {[dict exists $design defines]} {
  foreach name [dict get $design defines] { lappend slang_args -D $name }
}
foreach name [split $::env(BLACKBOXES)] { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# The reader names each module after its first instance: give the units their own names back.
tee -q -o $out/modules.txt ls
set variants {}
foreach line [split [read [open $out/modules.txt]] \n] {
  if {[regexp {^\s+\\?(\S+)\$(\S+)$} $line -> base path]} { dict lappend variants $base "$base\$$path" }
}
dict for {base names} $variants {
  foreach name $names {
    set path [regsub -all {\W+} [string range $name [string length "$base\$$top."] end] _]
    set new [expr {[llength $names] == 1 ? $base : "${base}_[string trim $path _]"}]
    yosys rename $name $new
    chtype -map $name $new
  }
}
hierarchy -check -top $top

# BLACK BOXES
# The reader gives the instances of a black box the genvars of its body as parameters, which the
# netlist would carry and OpenROAD cannot read. A hardened partition is never instantiated with a
# parameter, so all of them are dropped.
foreach name [split $::env(BLACKBOXES)] {
  tee -q -o $out/blackbox_$name.txt dump -n $top/t:$name
  set text [read [open $out/blackbox_$name.txt]]
  set parameters {}
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] { lappend parameters $parameter }
  foreach parameter [lsort -unique $parameters] { setparam -unset $parameter $top/t:$name }
}

# The bench's immediate assertions are no logic to build.
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS
synth -top $top -run :fine
opt -purge
memory_map
opt -full
techmap
opt -fast -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps for delay against the core period; its script inserts no buffers, and the floorplan
# removes any that remain so that repair sizes the nets on placed wires.
abc -script $::env(FLOW_DIR)/common/abc.script -liberty $cell_lib_slow {*}$dont_use_args -D $::env(ABC_PERIOD_PS)
splitnets

# Flops take the names of their registers, which the equivalence check matches on.
yosys rename -wire -suffix _reg t:sg13g2_*df*
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_2 A X
check -assert

# REPORTS
tee -q -o $out/1_synth.stat.txt stat -liberty $cell_lib_slow
tee -q -o $out/1_synth.stat.json stat -json
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
