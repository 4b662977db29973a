source $::env(FLOW_DIR)/clock_report.tcl

# HOLD AFTER ANTENNAS
# The diodes and reroutes of antenna repair move the late clock branches, and on a
# trial top they left the scan paths into the framer at -0.20 ns of hold at the
# slow corner. Hold is repaired once more on the final global routes, at the start
# of detailed routing, since in the global-route session itself the resizer stopped
# on an inconsistent parasitics state after antenna repair. The nets that this moves
# get their antennas repaired again. The global-route stage repairs setup only
# (global_route_setup.tcl), so this is the first hold repair after the tree step's.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -hold
source $::env(FLOW_DIR)/diodes.tcl
global_route -start_incremental
set diodes [place_block_diodes [ord::get_db_block] hold_diode]
detailed_placement
remove_far_diodes $diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_hold.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_hold.log

estimate_parasitics -global_routing
report_stage_timing route_hold
report_corner_timing route_hold
report_clock_tree route_hold
report_utilization route_hold
