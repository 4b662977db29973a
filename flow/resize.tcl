source $::env(FLOW_DIR)/timing_report.tcl
report_stage_timing resize
