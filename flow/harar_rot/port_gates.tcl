# PORT GATES
# Each partition's port registers sit at its end of the band, and the placer would
# put the gates of their register and model paths there too, so the ungated tree
# would still run to both ends. The eight gates are fixed in the middle of the band
# below the coefficient memory before placement, so that the placer keeps their
# enable logic beside them, and only their gated nets cross the band. Their clock
# pins come early by the delay of those nets: the model path takes its enable from
# registers beside the gate, and the register path from the register bus and the
# partitions' acknowledge, which leaves several nanoseconds at the slow corner.
set block [ord::get_db_block]
set memory [[$block findInst u_coef.u_macro] getBBox]
set south [[$block findInst u_part1] getBBox]
set north [[$block findInst u_part0] getBBox]
set middle_y [expr {([$south yMax] + [$north yMin]) / 2}]
set middle_x [expr {([$memory xMin] + [$memory xMax]) / 2}]

set row {}
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] <= $middle_x && [$box xMax] > $middle_x
      && ($row eq {} || abs([$box yMin] - $middle_y) < abs([[$row getBBox] yMin] - $middle_y))} {
    set row $candidate
  }
}
set site [[$row getSite] getWidth]
set origin [[$row getBBox] xMin]
set x [expr {$origin + $site * (($middle_x - $origin) / $site)}]
set y [[$row getBBox] yMin]
set first $x

set gates [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[string match *g_port*u_port_gate* $name] || [string match *g_model_port*u_model_gate* $name] ? $inst : [continue]}
}]
if {[llength $gates] != 8} {
  utl::error FLW 886 "Found [llength $gates] port clock gates, not 8."
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  set x [expr {$x + [[$gate getMaster] getWidth] + $site}]
}
utl::info FLW 886 [format "Fixed 8 port clock gates at (%.2f, %.2f) um." \
  [ord::dbu_to_microns $first] [ord::dbu_to_microns $y]]
