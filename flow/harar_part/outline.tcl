source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/report_cells.tcl

# NETLIST
# The synthesized netlist already holds the scan flops. ABC's buffers go before
# the area is measured.
report_cells synth
remove_buffers
lassign [report_cells floorplan] cell_area macro_area

# OUTLINE
# The outline was frozen with the RTL at 1,884.00 x 941.22 um, the 2:1 rectangle
# that held the scan netlist, an allowance of the plan's growth for the tree and
# repair, and the memories at 52%. It no longer follows the netlist, and the
# floorplan check measures the planned utilization against it instead.
set width [dict get $plan die_width]
set growth [dict get $plan growth]
set margin_x [dict get $plan core_margin_x]
set margin_y [dict get $plan core_margin_y]

# The width plus the channel between two partitions is a whole number of supply
# strap pitches, so the straps of a mirrored copy fall on the same grid at the top.
set channel [dict get $plan channel]
set pitches [expr {round(($width + $channel) / [dict get $plan strap_pitch])}]
set pitch [expr {0.02 * round(($width + $channel) / $pitches / 0.02)}]

set site_width 0.48
set row_height 3.78
set rows [expr {round(($width / [dict get $plan aspect] - 2.0 * $margin_y) / $row_height)}]
set height [expr {$rows * $row_height + 2.0 * $margin_y}]
set sites [expr {int(floor(($width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($height - [dict get $plan die_height]) > 0.001 || abs($pitches * $pitch - $channel - $width) > 0.001} {
  utl::error FLW 883 [format "The row grid gives %.3f x %.3f um, not the frozen outline." $width $height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set outline [open $::env(REPORTS_DIR)/outline.json w]
puts $outline [format {{"cell_area_um2": %.1f, "macro_area_um2": %.1f, "growth": %.3f,
 "core_area_um2": %.1f, "die_width_um": %.3f, "die_height_um": %.3f,
 "strap_pitch_um": %.3f, "planned_utilization": %.4f}} \
  $cell_area $macro_area $growth [expr {$core_width * $core_height}] $width $height $pitch \
  [expr {($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height)}]]
close $outline
utl::info FLW 803 [format "Partition outline %.2f x %.2f um, core %.2f x %.2f um." $width $height $core_width $core_height]
