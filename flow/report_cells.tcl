# GATED FLOPS
# A flop is gated when a clock gate drives its clock, through clock buffers.
proc gated {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { return 1 }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return 0 }
    }
  }
  return 0
}

# CELL COUNTS
proc report_cells {stage} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 scan_flops 0 gated_flops 0 clock_gates 0 \
    macros 0 logic 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* $name] && [gated [[$inst findITerm CLK] getNet]]} {
      dict incr counts gated_flops
    }
    switch -glob -- $name {
      sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
      sg13g2_inv_* { dict incr counts inverters; dict incr counts logic }
      sg13g2_tie* { dict incr counts ties }
      sg13g2_sdf* { dict incr counts flops; dict incr counts scan_flops }
      sg13g2_df* { dict incr counts flops }
      sg13g2_slgcp_* - sg13g2_lgcp_* { dict incr counts clock_gates }
      default { dict incr counts logic }
    }
  }
  set report [open $::env(REPORTS_DIR)/cells_$stage.txt w]
  puts $report [format "%-28s %12s" "stage" $stage]
  dict for {key value} $counts {
    puts $report [format "%-28s %12d" $key $value]
  }
  puts $report [format "%-28s %12d" "cells_without_buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
  puts $report [format "%-28s %12.1f" "cell_area_um2" $cell_area]
  puts $report [format "%-28s %12.1f" "macro_area_um2" $macro_area]
  close $report
  return [list $cell_area $macro_area]
}
