# SYNCHRONIZER FIRST STAGES
# The flops of a synchronizer (dmsc_sync, dmsc_reset_sync) keep its instance path in their names,
# but not always their register names: synthesis renames those of a synchronizer that resets to 1.
# So a first stage is found by its connections, as a flop of a synchronizer whose data comes from
# outside that synchronizer, through buffers and inverters.
proc synchronizer_first_stages {modules_file} {
  set paths {}
  set modules [open $modules_file]
  foreach line [split [read $modules] \n] {
    if {[regexp {^\s*(?:dmsc_sync|dmsc_reset_sync)\$[^.]+\.(\S+)$} $line -> path]} {
      lappend paths [string map {. /} $path]
    }
  }
  close $modules
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set path [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$path ni $paths} continue
    set source ""
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        set source $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq "" || ![string match $path/* [$source getName]] || ![string match sg13g2_sdf* [[$source getMaster] getName]]} {
      lappend found $name
    }
  }
  return $found
}
