yosys -import

source $::env(TECH_DIR)/tech.tcl
set rtl $::env(RTL_DIR)
set out $::env(OUT_DIR)

# CELLS
read_liberty -lib $cell_lib_slow

# SOURCES
set files {}
foreach name {dmsc_pkg dmsc_sync dmsc_reset_sync dmsc_clock_gate dmsc_csr dmsc_cfg_cdc} {
  lappend files $rtl/$name.sv
}
lappend files $::env(HARNESS)
read_slang --top reg_side --keep-hierarchy {*}$files
hierarchy -check -top reg_side
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS
synth -top reg_side -run :fine
opt -purge
memory_map
opt -full
techmap
opt -fast -purge

# FLOPS AND LOGIC
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_DIR)/common/abc.script -liberty $cell_lib_slow {*}$dont_use_args -D $::env(ABC_PERIOD_PS)
splitnets
yosys rename -wire -suffix _reg t:sg13g2_*df*
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_2 A X
check -assert

# Icarus reads no escaped name in an SDF, and the clock tree names its buffers after their nets, so
# every cell and net of the flat netlist gets a plain name.
flatten
opt_clean -purge
yosys rename -unescape
tee -q -o $out/reg_side_synth.stat.txt stat -liberty $cell_lib_slow
write_verilog -noattr -noexpr -nohex -nodec $out/reg_side_synth.v
