export DESIGN_NAME = harar_part
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc

# The flow's SDC sources the functional constraints, so a change there reruns
# synthesis as a change of the SDC itself does.
$(RESULTS_DIR)/clock_period.txt: $(PROJECT_ROOT)/constraints/harar_part.func.sdc

# FLOORPLAN
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8
# sinks. Each clock gate level gets a tree of its own, and the tree builder pads the
# shallow branches to the deepest one, so fewer trunk buffers (one every 400 um)
# shorten every branch. At 100 um the mean latency was 4.1 ns at the slow corner.
# The strongest buffer, which the tree builder picks by itself, cost 93,500 um2
# (17% of the logic) in the first routed partition, mostly in delay padding.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# The tree ahead of the root gate runs in idle, so its buffers are sized to their
# loads (clock_sizing.tcl). In a trial on the placed partition this took its idle
# power at the tree step from 0.603 to 0.464 mW.
export CLOCK_SIZED_PORTS = clk_core
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Sign-off extracts the slow corner at maximum RC and the flow estimates at nominal.
# The first routed partition lost 0.35 ns of setup between the two, so setup is
# repaired with that margin. A hold margin of 0.25 ns cost 85,000 um2 of buffers
# (4.8% utilization), so hold keeps 0.1 ns and the memories get their own margin.
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.1

# The memories' read data limit of 64 fF was met at nominal RC and missed at
# sign-off's maximum RC (69.5 fF), so capacitance is repaired to 85% of each limit.
export CAP_MARGIN = 15

# Three data pins came out 3% over the slow slew limit at sign-off, so slew is
# repaired to 90% of each limit.
export SLEW_MARGIN = 10

# Setup repair took out the buffers between three scan ports and the logic, which
# the sign-off rule for port buffers does not allow.
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# FINISHING
# Decap cells break the kit's Metal1 spacing rule (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Sign-off extracts the slow corner at maximum RC with the kit's via resistance,
# and there the flow's slew repair left a memory data input 4% over its limit. An
# ECO on the routed partition buffers every pin within 15% of its limit at that
# extraction. With fill off the stage copies 5_route.odb to 6_1_fill.odb, so the
# ECO runs after the copy and writes 6_1_fill.odb itself.
export POST_DENSITY_FILL_TCL = $(LEVEL_DIR)/slew_eco.tcl

$(RESULTS_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/clock_fanout.tcl $(FLOW_DIR)/clock_padding.tcl $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/clock_sizing.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/diodes.tcl $(FLOW_DIR)/clock_report.tcl
$(RESULTS_DIR)/6_1_fill.odb: $(POST_DENSITY_FILL_TCL) $(FLOW_DIR)/signoff_parasitics.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/diodes.tcl
$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
