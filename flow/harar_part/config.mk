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
