source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/report_cells.tcl

# NETLIST
# The synthesized netlist already holds the scan flops. ABC's buffers go before
# the area is measured.
report_cells synth
remove_buffers
lassign [report_cells floorplan] cell_area macro_area

# OUTLINE
# Two partitions side by side with one channel between them, two such rows, and
# the top's own band between the rows. The ring takes the margin around the core,
# whose edges lie on the row and site grid.
set partition [[ord::get_db] findMaster harar_part]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set margin_x [dict get $plan die_margin_x]
set margin_y [dict get $plan die_margin_y]
set core_width [expr {0.48 * ceil((2.0 * $partition_width + [dict get $plan channel]) / 0.48)}]
set core_height [expr {2.0 * $partition_height + [dict get $plan band_height]}]
set width [expr {$core_width + 2.0 * $margin_x}]
set height [expr {$core_height + 2.0 * $margin_y}]

# The outline was frozen with the RTL. A partition of another size stops the
# floorplan here, since the limits hold the die to the frozen area.
if {abs($width - [dict get $plan die_width]) > 0.001 || abs($height - [dict get $plan die_height]) > 0.001} {
  utl::error FLW 884 [format "Die %.3f x %.3f um is not the frozen outline %.2f x %.2f um." \
    $width $height [dict get $plan die_width] [dict get $plan die_height]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set band_area [expr {$core_width * [dict get $plan band_height]}]
set outline [open $::env(REPORTS_DIR)/outline.json w]
puts $outline [format {{"cell_area_um2": %.1f, "macro_area_um2": %.1f, "die_width_um": %.3f,
 "die_height_um": %.3f, "partition_width_um": %.3f, "partition_height_um": %.3f, "band_area_um2": %.1f}} \
  $cell_area $macro_area $width $height $partition_width $partition_height $band_area]
close $outline
utl::info FLW 806 [format "Die %.1f x %.1f um around partitions of %.1f x %.1f um." \
  $width $height $partition_width $partition_height]
