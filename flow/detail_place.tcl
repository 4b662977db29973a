source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/report_cells.tcl

# TIMING REPAIR
# Setup is repaired once on the legal placement, and the moved and added cells
# are legalized again. Hold waits for the clock tree.
estimate_parasitics -placement
report_stage_timing legalized
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# SUPPLY
# Every legalized cell must now sit on a rail that reaches the straps.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage_timing detail_place
report_cells detail_place
source $::env(FLOW_DIR)/long_paths.tcl
