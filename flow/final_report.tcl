source $::env(FLOW_DIR)/clock_report.tcl

report_stage_timing final
report_corner_timing final
report_clock_tree final
report_utilization final
