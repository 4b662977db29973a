export DESIGN_NAME = harar_rot
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# SOURCES
# The partition is read as its timing view, so its RTL stays out.
export VERILOG_FILES ?= $(filter-out %/harar_part.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc

# The flow's SDC sources the functional constraints, so a change there reruns
# synthesis as a change of the SDC itself does.
$(RESULTS_DIR)/clock_period.txt: $(PROJECT_ROOT)/constraints/harar_rot.func.sdc

# PARTITION VIEWS
PART_RESULTS ?= $(abspath $(RESULTS_DIR)/../../harar_part/results)
export ADDITIONAL_LEFS += $(PART_RESULTS)/harar_part.lef
export ADDITIONAL_GDS += $(PART_RESULTS)/6_final.gds
export ADDITIONAL_SLOW_LIBS += $(PART_RESULTS)/harar_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_RESULTS)/harar_part_fast.lib
export ADDITIONAL_TYP_LIBS += $(PART_RESULTS)/harar_part_typ.lib

# FLOORPLAN
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# PLACEMENT
# The band holds its cells at about 40%, but at a density of 0.55 the framer's FIFO
# packed to 60 to 90% in 50 um bins around the keep-out, and global routing there
# had no track to spare.
export PLACE_DENSITY = 0.45

# The placer's timing-driven iterations are virtual: they weight nets but keep no
# resizer change, and the resize step after placement repairs the design. In the
# build at dbd5624 the second iteration kept its changes (4,383 buffers removed and
# 4,010 inserted at an overflow of 0.195), and the placement then diverged, with
# the overflow back at 0.97 after 23,000 iterations. With virtual iterations the
# same floorplan placed in 706 iterations.
export GPL_KEEP_OVERFLOW = 0

# The history memories' mask pins are tied, and tie cells shared by the macro's
# corner drove pins up to 300 um apart at 2.7 ns of slew. They are grouped by pin.
export TIE_BY_PIN = 1

# CLOCK TREE
# Leaf clusters hold at most 8 sinks, the kit's fanout limit. The partitions' clock
# pins are macro sinks with the insertion delay of their views, so the tree builder
# pads the top's registers to the partitions' latest internal arrival, where their
# port registers sit. Distances as in the partition.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400

# A leaf net whose registers spread over more than this (um, width plus height of
# their box) gets a driver of its own for each group of them.
export CLOCK_SPREAD = 400
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# The core clock's ungated tree runs in idle, so its buffers are sized to their loads
# (clock_sizing.tcl).
export CLOCK_SIZED_PORTS = clk_core
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_roots.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CLOCK_FINAL_TREE_TCL = $(LEVEL_DIR)/memory_taps.tcl

# Sign-off extracts the slow corner at maximum RC and the flow estimates at nominal,
# so setup and hold are repaired with the partition's margins.
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.1

# The first whole run found 43 pins up to 33% over their capacitance limit and a
# memory's read data 31% over, where the flow had repaired to the limits at its
# estimate. Long top wires gain more at maximum RC than the partition's did.
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# ROUTING
export MAX_ROUTING_LAYER = TopMetal1

# Cuts of Via1 to Via4 stand at least 0.23 um apart (flow.mk, CUT SPACING AT THE TOP).
export TECH_LEF = $(MEMORY_VIEWS)/sg13g2_tech_cut_spacing.lef
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_setup.tcl

# With the adjustments of global_route_setup.tcl, 30 iterations left an overflow
# of 5 at the east ends of hist2 and hist3.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_hold.tcl
export SKIP_ANTENNA_REPAIR = 1

# Antennas left by detailed routing are repaired in the ECO stage's first round
# (route_eco.tcl), which routes the diodes' nets again with its own changes. Each
# antenna pass of the router reruns its whole iteration schedule.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
# Decap cells break the kit's Metal1 spacing rule (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# The routed top is judged on sign-off's extraction and mended there: buffers for
# slew and capacitance, resized cells for setup and delay cells for hold, in at
# most six rounds of routing, each in an OpenROAD session of its own.
export POST_DENSITY_FILL_TCL = $(LEVEL_DIR)/route_eco.tcl

$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL) $(LEVEL_DIR)/port_gates.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CLOCK_FINAL_TREE_TCL) $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_report.tcl \
  $(FLOW_DIR)/clock_fanout.tcl $(FLOW_DIR)/clock_padding.tcl $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/clock_sizing.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(LEVEL_DIR)/partition_diodes.tcl $(FLOW_DIR)/diodes.tcl $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/clock_report.tcl
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(FLOW_DIR)/diodes.tcl $(FLOW_DIR)/clock_report.tcl
$(RESULTS_DIR)/6_1_fill.odb: $(POST_DENSITY_FILL_TCL) $(FLOW_DIR)/signoff_parasitics.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/diodes.tcl \
  $(LEVEL_DIR)/padding_eco.tcl $(FLOW_DIR)/clock_trim.tcl
$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL)
