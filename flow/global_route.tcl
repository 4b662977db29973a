source $::env(FLOW_DIR)/clock_report.tcl

# ANTENNAS
# The ratio margin leaves room for the detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_timing global_route
report_clock_tree global_route
report_utilization global_route
