set here [file dirname [file normalize [info script]]]
source $here/read_flat.tcl
set read_failures $failures

# The checks share this scope, so the loop keeps its names apart from theirs.
foreach {selected selected_script selected_title} {timing flat_timing.tcl "FLAT TIMING" skew clock_skew.tcl "CLOCK SKEW"} {
  if {$selected ni $::env(FLAT_CHECKS)} {
    continue
  }
  set failures {}
  source $here/$selected_script
  set selected_failures [concat $read_failures $failures]
  set verdict [open $out/$selected.verdict w]
  foreach line $selected_failures {
    puts $verdict "FAIL: $line"
  }
  puts $verdict "$selected_title [expr {[llength $selected_failures] ? "FAIL" : "PASS"}]"
  close $verdict
}
