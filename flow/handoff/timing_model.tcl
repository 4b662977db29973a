source $::env(HANDOFF_SCRIPTS)/load.tcl
set corner $::env(HANDOFF_CORNERS)

# CONSTRAINTS
# The clock ports lose their driving cells. A driver's delay there would be
# counted into every arc, while the level above drives them from its own tree.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  utl::error FLW 904 "Found driving cells on $dropped of the clock ports $clock_ports."
}
set constraints $::env(HANDOFF_WORK)/timing_model_$corner.sdc
set output [open $constraints w]
puts $output [join $kept \n]
close $output
read_sdc $constraints
set_propagated_clock [all_clocks]

# PARASITICS
read_parasitics

# MODEL
write_timing_model -scene $corner -library_name ${design}_$corner $::env(HANDOFF_OUT)/${design}_$corner.lib
