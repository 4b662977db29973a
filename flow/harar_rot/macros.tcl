source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set margin_x [dict get $plan die_margin_x]
set margin_y [dict get $plan die_margin_y]
set band [dict get $plan band_height]

# PARTITIONS
# Partition p handles stream p. Each copy is mirrored so that its memories face the
# die edge and its ports the band, at the end of the band on its side.
set orientation {u_part0 R0 u_part1 MX u_part2 MY u_part3 R180}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harar_part"} {
    dict set partitions [$inst getName] $inst
  }
}
set partition [[ord::get_db] findMaster harar_part]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set east [expr {$margin_x + $partition_width + [dict get $plan channel]}]
set north [expr {$margin_y + $partition_height + $band}]
set corner {u_part0 {0 1} u_part1 {0 0} u_part2 {1 1} u_part3 {1 0}}
dict for {name inst} $partitions {
  lassign [dict get $corner $name] column row
  set x [expr {$column ? $east : $margin_x}]
  set y [expr {$row ? $north : $margin_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $name] -exact
  $inst setPlacementStatus FIRM
}

# MEMORIES
# The coefficient memory and the history memories of the northern partitions form
# the band's north row, pins facing south; the southern partitions' history
# memories form the south row, pins facing north. A corridor at each end of the
# band is left to the partitions' ports.
set band_bottom [expr {$margin_y + $partition_height}]
set band_top [expr {$band_bottom + $band}]
set halo [dict get $plan memory_halo]
set corridor [dict get $plan corridor]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    regexp {^(u_\w+?)\.} [$inst getName] -> owner
    dict set memories $owner $inst
  }
}
set memory [[dict get $memories u_coef] getMaster]
set memory_width [expr {[$memory getWidth] / 1000.0}]
set memory_height [expr {[$memory getHeight] / 1000.0}]
set west_x [expr {0.48 * ceil(($margin_x + $corridor) / 0.48)}]
set east_x [expr {0.48 * floor(($margin_x + 2.0 * $partition_width + [dict get $plan channel] - $corridor - $memory_width) / 0.48)}]
set north_y [expr {$band_top - $halo - $memory_height}]
set south_y [expr {$band_bottom + $halo}]

# The ring's ports come down the channel between the northern partitions straight
# onto the coefficient memory, which blocks Metal1 to Metal4 and, with its straps,
# most of Metal5. The memory therefore stands a few rows below the band's edge, so
# the ring's wires can turn along it, and ends west of the keep-out, so the buses
# that pass north of the keep-out keep the middle row's full height.
set keepout_x [expr {0.48 * round(($width / 2.0 + [dict get $plan keepout_offset] - [dict get $plan keepout] / 2.0) / 0.48)}]
set coefficient_x [expr {0.48 * floor(($keepout_x - [dict get $plan coefficient_clearance] - $memory_width) / 0.48)}]
set ring_entry [dict get $plan ring_entry]
set slots [list \
  u_hist0 [list $west_x $north_y R0] \
  u_coef [list $coefficient_x [expr {$north_y - $ring_entry}] R0] \
  u_hist2 [list $east_x $north_y R0] \
  u_hist1 [list $west_x $south_y MX] \
  u_hist3 [list $east_x $south_y MX]]
foreach {owner slot} $slots {
  lassign $slot x y memory_orientation
  set inst [dict get $memories $owner]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $memory_orientation -exact
  $inst setPlacementStatus FIRM
}

# BLOCKAGES
# Memory halos and mouths as in the partition.
proc blockage {block left bottom right top {soft 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($left * 1000)}] [expr {round($bottom * 1000)}] \
    [expr {round($right * 1000)}] [expr {round($top * 1000)}]]
  if {$soft} {
    $blockage setSoft
  }
}
set mouth [dict get $plan memory_mouth]
dict for {owner inst} $memories {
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
set box [[dict get $memories u_coef] getBBox]
blockage $block [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}] [expr {[$box xMax] / 1000.0}] $band_top

# KEEP-OUT
# The process and temperature monitor takes a square in the middle row east of
# centre, with no cells and no wires on Metal1 to Metal5. TopMetal1 and TopMetal2
# may cross it.
set keepout [dict get $plan keepout]
set keepout_y [expr {3.78 * round((($band_bottom + $band_top) / 2.0 - $keepout / 2.0 - $margin_y) / 3.78) + $margin_y}]
# Cells also keep one row away from it, since the rails along its edges are cut
# with the square.
set keepout_halo [dict get $plan keepout_halo]
blockage $block [expr {$keepout_x - $keepout_halo}] [expr {$keepout_y - $keepout_halo}] \
  [expr {$keepout_x + $keepout + $keepout_halo}] [expr {$keepout_y + $keepout + $keepout_halo}]
set tech [[ord::get_db] getTech]
foreach layer [dict get $plan keepout_layers] {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($keepout_x * 1000)}] \
    [expr {round($keepout_y * 1000)}] [expr {round(($keepout_x + $keepout) * 1000)}] \
    [expr {round(($keepout_y + $keepout) * 1000)}]
}
utl::info FLW 807 [format "Keep-out at (%.2f, %.2f), %.0f um square." $keepout_x $keepout_y $keepout]
