source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
[$tech findLayer TopMetal1] setDirection VERTICAL
[$tech findLayer TopMetal2] setDirection HORIZONTAL

# SUPPLY TAPS
# Supply enters at a few TopMetal2 straps on the north and south edges, spread
# evenly across the die. Each tap is a pin on the strap's end, and the pins that
# the grid put on every strap reaching the edge are removed.
set height [[$block getDieArea] yMax]
set depth [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set taps [dict get $plan taps_per_edge]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0 && [$box yMax] == $height} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  for {set index 0} {$index < $taps} {incr index} {
    lassign [lindex $straps [expr {int(($index + 0.5) * [llength $straps] / $taps)}]] left right
    foreach {bottom top} [list 0 $depth [expr {$height - $depth}] $height] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer TopMetal2] $left $bottom $right $top
      $pin setPlacementStatus FIRM
    }
  }
  utl::info FLW 809 "$name enters at [expr {2 * $taps}] taps on [llength $straps] TopMetal2 straps."
}

source $::env(LEVEL_DIR)/port_gates.tcl
