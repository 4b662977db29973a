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
export ADDITIONAL_SLOW_LIBS += $(PART_RESULTS)/harar_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_RESULTS)/harar_part_fast.lib
export ADDITIONAL_TYP_LIBS += $(PART_RESULTS)/harar_part_typ.lib

# FLOORPLAN
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# ROUTING
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
