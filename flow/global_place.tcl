source $::env(FLOW_DIR)/timing_report.tcl

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# CHECKS
# Port buffers added by this step have no supply yet.
global_connect
source $::env(FLOW_DIR)/check_design.tcl

report_stage_timing global_place
