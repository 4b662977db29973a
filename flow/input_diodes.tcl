# INPUT DIODES
# The abstract that the top routes against carries no antenna data, so a long top
# wire into an input would go unchecked. A diode beside each input pin covers
# whatever the pin drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name port_diode_[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$diode getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 834 "Placed $count diodes at the input pins."

# MEMORY DIODES
source $::env(FLOW_DIR)/diodes.tcl
set diodes [place_block_diodes $block block_diode]
detailed_placement
check_placement
remove_far_diodes $diodes
