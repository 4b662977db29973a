source $::env(FLOW_DIR)/global_route.tcl

# HOLD AFTER ANTENNAS
# The diodes and the reroutes of antenna repair moved the late clock branches, and
# on a trial top they left the scan paths into the framer at -0.20 ns of hold at the
# slow corner. Hold is repaired once more on the final global routes, in the order
# of the flow's own repair, and the nets that this moves get their antennas
# repaired again.
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_hold.log

estimate_parasitics -global_routing
report_stage_timing global_route_hold
report_corner_timing global_route_hold
report_clock_tree global_route_hold
report_utilization global_route_hold
