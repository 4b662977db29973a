source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]

# MEMORIES
foreach inst [$block getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_* { set state_memory $inst }
    RM_IHPSG13_1P_512x64_* { set lag_memory $inst }
  }
}
proc memory_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [memory_size $state_memory] state_width state_height
lassign [memory_size $lag_memory] lag_width lag_height
set gap [dict get $plan memory_gap]

# Both memories sit along the outer (north) edge, pins facing south, pushed to the
# end away from the ports. On a narrower outline the state memory moves to the
# inner edge at that end, pins facing north.
set state_x [expr {0.48 * floor(($core_right - $state_width) / 0.48)}]
if {$die_width >= [dict get $plan north_row_min_width]} {
  set lag_x [expr {0.48 * floor(($state_x - $gap - $lag_width) / 0.48)}]
  set state_y [expr {$core_top - $state_height}]
  set state_orientation R0
} else {
  set lag_x [expr {0.48 * floor(($core_right - $lag_width) / 0.48)}]
  set state_y $core_bottom
  set state_orientation MX
}
set lag_y [expr {$core_top - $lag_height}]
place_macro -macro_name [$lag_memory getName] -location [list $lag_x $lag_y] -orientation R0 -exact
place_macro -macro_name [$state_memory getName] -location [list $state_x $state_y] \
  -orientation $state_orientation -exact
$lag_memory setPlacementStatus FIRM
$state_memory setPlacementStatus FIRM

# BLOCKAGES
# A halo keeps cells off the memory edges. In front of the pins a soft blockage
# leaves the mouth to buffers, and the gap between the memories takes no cells,
# because logic placed there overflowed global routing at the mouths.
proc blockage {block left bottom right top {soft 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($left * 1000)}] [expr {round($bottom * 1000)}] \
    [expr {round($right * 1000)}] [expr {round($top * 1000)}]]
  if {$soft} {
    $blockage setSoft
  }
}
set halo [dict get $plan memory_halo]
set mouth [dict get $plan memory_mouth]
foreach inst [list $lag_memory $state_memory] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / 1000.0}]
  set bottom [expr {[$box yMin] / 1000.0}]
  set right [expr {[$box xMax] / 1000.0}]
  set top [expr {[$box yMax] / 1000.0}]
  blockage $block [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
  if {[$inst getOrient] eq "R0"} {
    blockage $block $left [expr {$bottom - $mouth}] $right [expr {$bottom - $halo}] 1
  } else {
    blockage $block $left [expr {$top + $halo}] $right [expr {$top + $mouth}] 1
  }
}
if {$state_orientation eq "R0"} {
  blockage $block [expr {$lag_x + $lag_width}] [expr {$core_top - max($lag_height, $state_height)}] \
    $state_x $core_top
}
utl::info FLW 805 [format "Placed %s at (%.2f, %.2f) R0 and %s at (%.2f, %.2f) %s." [$lag_memory getName] \
  $lag_x $lag_y [$state_memory getName] $state_x $state_y $state_orientation]
