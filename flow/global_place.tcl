source $::env(FLOW_DIR)/timing_report.tcl

# TIE CELLS
source $::env(FLOW_DIR)/tie_cells.tcl
share_tie_cells 8 [expr {[info exists ::env(TIE_BY_PIN)] && $::env(TIE_BY_PIN)}]

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# CHECKS
# Port buffers added by this step have no supply yet.
global_connect
source $::env(FLOW_DIR)/check_design.tcl

report_stage_timing global_place
