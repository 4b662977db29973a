source $::env(FLOW_DIR)/clock_report.tcl

# ANTENNAS
# Repair after the first diodes put new cells on the nets of the hard blocks' pins.
source $::env(FLOW_DIR)/diodes.tcl
global_route -start_incremental
set diodes [place_block_diodes [ord::get_db_block] repair_diode]
detailed_placement
remove_far_diodes $diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt

# The ratio margin leaves room for the detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_timing global_route
report_clock_tree global_route
report_utilization global_route
