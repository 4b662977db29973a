export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export LEVEL_DIR = $(FLOW_DIR)/$(DESIGN_NAME)
export PLAN_FILE = $(LEVEL_DIR)/plan.json

# LIBRARIES
# Synthesis maps against the slow corner, the sign-off corner for setup.
memories = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS += $(foreach memory,$(memories),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS += $(foreach memory,$(memories),$(PLATFORM_DIR)/gds/$(memory).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach memory,$(memories),$(MEMORY_VIEWS)/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach memory,$(memories),$(MEMORY_VIEWS)/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach memory,$(memories),$(MEMORY_VIEWS)/$(memory)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100

# REPORTS
# The flow writes its own timing and cell reports at each stage.
export SKIP_REPORT_METRICS = 1

# DEPENDENCIES
# ORFS does not track the scripts that these stages source, so a change to one
# reruns its stage.
$(RESULTS_DIR)/clock_period.txt: $(SYNTH_SCRIPT)
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(PLAN_FILE) $(FLOW_DIR)/plan.tcl $(FLOW_DIR)/report_cells.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/check_design.tcl $(FLOW_DIR)/tie_cells.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/long_paths.tcl
