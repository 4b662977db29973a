source $::env(FLOW_DIR)/plan.tcl

# PORT ORDER
# Ports go in groups by interface, each bus in bit order, with the clock in the
# middle of the row so that its tree starts at the centre of the port window.
set groups {smp_ cfg_ mdl_ trk_ rst_ test_mode scan_}
set ordered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} {
    continue
  }
  set rank [llength $groups]
  foreach prefix $groups {
    if {[string match $prefix* $name]} {
      set rank [lsearch $groups $prefix]
      break
    }
  }
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  if {![info exists base]} {
    set base $name
  }
  lappend ordered [list $rank [$bterm getIoType] $base $bit $name]
  unset base
}
set ordered [lsort -integer -index 3 $ordered]
set ordered [lsort -dictionary -index 2 $ordered]
set ordered [lsort -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set names [lmap entry $ordered { lindex $entry 4 }]
set names [linsert $names [expr {[llength $names] / 2}] clk_core]

# PLACEMENT
# The row is centred in the window at the partition's outer end, on alternate
# layers so that neighbouring pins on one layer are two tracks apart.
set pitch [dict get $plan pin_pitch]
set layers [dict get $plan pin_layers]
set window [dict get $plan port_window]
set start [expr {0.48 * round(($window - ([llength $names] - 1) * $pitch) / 2.0 / 0.48)}]
set index 0
foreach name $names {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set x [expr {$start + $index * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  incr index
}
utl::info FLW 804 [format "Placed %d ports from x = %.2f um to %.2f um." [llength $names] $start \
  [expr {$start + ($index - 1) * $pitch}]]
