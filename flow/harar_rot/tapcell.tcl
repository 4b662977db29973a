source $::env(FLOW_DIR)/plan.tcl

# ROWS
# Rows stop short of every macro, because a rail along a partition's edge cannot
# reach the grid past the partition's obstruction. The channels between the
# partitions carry wires only and keep no rows, so every row lies inside the band
# with a margin at its edges.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
set block [ord::get_db_block]
set edge [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set partition_height [[[ord::get_db] findMaster harar_part] getHeight]
set band_bottom [expr {round([dict get $plan die_margin_y] * 1000) + $partition_height}]
set band_top [expr {$band_bottom + round([dict get $plan band_height] * 1000)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_top - $edge || [$box yMin] < $band_bottom + $edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 811 "Removed $removed row segments outside the band."
