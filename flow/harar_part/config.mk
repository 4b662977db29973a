export DESIGN_NAME = harar_part
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc

# The flow's SDC sources the functional constraints, so a change there reruns
# synthesis as a change of the SDC itself does.
$(RESULTS_DIR)/clock_period.txt: $(PROJECT_ROOT)/constraints/harar_part.func.sdc

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8
# sinks. Each clock gate level gets a tree of its own, and the tree builder pads the
# shallow branches to the deepest one, so fewer trunk buffers (one every 400 um)
# shorten every branch. At 100 um the mean latency was 4.1 ns at the slow corner.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# FINISHING
# Decap cells break the kit's Metal1 spacing rule (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

$(RESULTS_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(FLOW_DIR)/clock_report.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/clock_report.tcl
$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL)
