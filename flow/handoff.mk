# HAND-OFF
# Every view of a level is written from its final database alone (6_final.odb with
# 6_final.sdc, 6_final.gds and 6_final.v). The hand-off never starts the flow, so
# a level must be routed first (make part-final, make top-final).
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_MANIFEST ?= $(HANDOFF_DIR)/manifest.txt
HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
handoff_levels = harar_part harar_rot
handoff_corners = slow typ fast
handoff_modes = func shift mbist
handoff_openroad = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# LIBRARIES
# The top reads the partition as its own hand-off views.
kit_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
harar_part_libs_slow = $(kit_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(memory_libs))
harar_part_libs_typ = $(kit_libs)/sg13g2_stdcell_typ_1p20V_25C.lib $(filter %_typ_1p20V_25C.lib,$(memory_libs))
harar_part_libs_fast = $(kit_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(memory_libs))
harar_rot_libs_slow = $(harar_part_libs_slow) $(HANDOFF_DIR)/harar_part/harar_part_slow.lib
harar_rot_libs_typ = $(harar_part_libs_typ) $(HANDOFF_DIR)/harar_part/harar_part_typ.lib
harar_rot_libs_fast = $(harar_part_libs_fast) $(HANDOFF_DIR)/harar_part/harar_part_fast.lib

# FILES
handoff_names = $(1).gds $(1).lef $(1).v $(1).pg.v \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)
handoff_files = $(foreach level,$(handoff_levels),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_names,$(level))))

.PHONY: handoff top-views handoff-manifest handoff-cases pin-table
handoff: $(handoff_files)
	$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	$(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_MANIFEST) $(HANDOFF_DIR) \
	  $(foreach level,$(handoff_levels),$(addprefix $(level)/,$(call handoff_names,$(level))))

top-views: $(HANDOFF_DIR)/harar_rot/harar_rot.lef $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/harar_rot/harar_rot_$(corner).lib)

# LEVEL RULES
# Sessions that time the layout load every corner's Liberty, and the timing
# models load one corner each, because a session with several corners writes
# the slow clock-to-output into every view.
define handoff_level
$(1)_final = $(BUILD_DIR)/$(1)/results/6_final
$(1)_out = $(HANDOFF_DIR)/$(1)
$(1)_work = $(HANDOFF_WORK)/$(1)
$(1)_env = HANDOFF_DESIGN=$(1) HANDOFF_ODB=$$($(1)_final).odb HANDOFF_OUT=$$($(1)_out) \
  HANDOFF_WORK=$$($(1)_work) HANDOFF_SCRIPTS=$(HANDOFF_SCRIPTS) FLOW_DIR=$(CURDIR)/flow \
  LIBERTY_slow="$$($(1)_libs_slow)" LIBERTY_typ="$$($(1)_libs_typ)" LIBERTY_fast="$$($(1)_libs_fast)"

$$($(1)_out)/$(1).gds: $$($(1)_final).gds
	test -s $$<
	mkdir -p $$(@D)
	cp $$< $$@

# Extraction as sign-off extracts, at its three corners.
$$(foreach corner,$(handoff_corners),$$($(1)_out)/$(1)_$$(corner).spef) &: $$($(1)_final).odb \
  $(HANDOFF_SCRIPTS)/extract.tcl $(HANDOFF_SCRIPTS)/load.tcl $(CURDIR)/flow/signoff_parasitics.tcl $$($(1)_libs_slow) $$($(1)_libs_typ) $$($(1)_libs_fast)
	mkdir -p $$($(1)_out) $$($(1)_work)
	$$($(1)_env) HANDOFF_CORNERS="$(handoff_corners)" OBJECTS_DIR=$$($(1)_work) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(handoff_openroad) $(HANDOFF_SCRIPTS)/extract.tcl > $$($(1)_work)/extract.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/extract.log; exit 1; }

# The netlist without supply pins must match the flow's own 6_final.v.
$$($(1)_out)/$(1).v $$($(1)_out)/$(1).pg.v $$($(1)_work)/$(1)_abstract.lef &: $$($(1)_final).odb $$($(1)_final).v \
  $(HANDOFF_SCRIPTS)/abstract.tcl
	mkdir -p $$($(1)_out) $$($(1)_work)
	$$($(1)_env) $(handoff_openroad) $(HANDOFF_SCRIPTS)/abstract.tcl > $$($(1)_work)/abstract.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/abstract.log; exit 1; }
	cmp $$($(1)_out)/$(1).v $$($(1)_final).v

$$($(1)_out)/$(1).lef: $$($(1)_work)/$(1)_abstract.lef $$($(1)_final).odb $(HANDOFF_SCRIPTS)/antenna.py
	openroad -python -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/antenna.py \
	  --odb $$($(1)_final).odb --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --table $$($(1)_work)/$(1)_antenna.csv $$< $$@ > $$($(1)_work)/antenna.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/antenna.log; exit 1; }
	tail -n 3 $$($(1)_work)/antenna.log

# The models time the flow's final constraints. The session fails unless every
# driver reads the extracted parasitics of its corner.
$$($(1)_out)/$(1)_%.lib: $$($(1)_out)/$(1)_%.spef $$($(1)_final).odb $$($(1)_final).sdc \
  $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/load.tcl $$($(1)_libs_slow) $$($(1)_libs_typ) $$($(1)_libs_fast)
	$$($(1)_env) HANDOFF_CORNERS=$$* HANDOFF_SDC=$$($(1)_final).sdc \
	  $(handoff_openroad) $(HANDOFF_SCRIPTS)/timing_model.tcl > $$($(1)_work)/timing_model_$$*.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/timing_model_$$*.log; exit 1; }

# Each mode's constraints are read on the extracted layout at every corner and
# written back with every name and number resolved. OpenSTA then reads the written
# file on the hand-off netlist and Liberty alone, and any warning fails it.
$$($(1)_out)/$(1).%.sdc: $(CURDIR)/constraints/$(1).%.sdc $$(foreach corner,$(handoff_corners),$$($(1)_out)/$(1)_$$(corner).spef) \
  $$($(1)_out)/$(1).v $(HANDOFF_SCRIPTS)/mode_sdc.tcl $(HANDOFF_SCRIPTS)/sdc_check.tcl $(HANDOFF_SCRIPTS)/load.tcl \
  $$($(1)_libs_slow) $$($(1)_libs_typ) $$($(1)_libs_fast)
	$$($(1)_env) HANDOFF_CORNERS="$(handoff_corners)" HANDOFF_MODE=$$* HANDOFF_SDC=$$< \
	  $(handoff_openroad) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $$($(1)_work)/mode_$$*.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/mode_$$*.log; rm -f $$@; exit 1; }
	! grep -n -e '^source' -e '/opt/' -e '\$$$$::env' $$@ || { rm -f $$@; exit 1; }
	$$($(1)_env) HANDOFF_CORNERS=slow HANDOFF_SDC=$$@ \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/sdc_check.tcl > $$($(1)_work)/sdc_check_$$*.log 2>&1 \
	  || { tail -n 30 $$($(1)_work)/sdc_check_$$*.log; rm -f $$@; exit 1; }
	! sed -n '/^HANDOFF SDC READ/,$$$$p' $$($(1)_work)/sdc_check_$$*.log | grep -i -e warning -e error \
	  || { rm -f $$@; exit 1; }
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

# PIN TABLE
# The committed table of the top's pins in flow/handoff/harar_rot_pins.csv is
# written by this target from the final top and its hand-off constraints.
pin-table: $(HANDOFF_DIR)/harar_rot/harar_rot.func.sdc $(HANDOFF_DIR)/harar_rot/harar_rot.shift.sdc
	openroad -python -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/pin_table.py \
	  --odb $(TOP_RESULTS)/6_final.odb --func $(HANDOFF_DIR)/harar_rot/harar_rot.func.sdc \
	  --shift $(HANDOFF_DIR)/harar_rot/harar_rot.shift.sdc $(HANDOFF_SCRIPTS)/harar_rot_pins.csv

# BAD INPUTS
# The manifest must refuse an empty file and a missing one, and accept the rest.
HANDOFF_CASES = $(BUILD_DIR)/checks/handoff_cases
handoff-cases:
	@mkdir -p $(HANDOFF_CASES)
	$(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_CASES)/good.txt tests/cases/handoff harar_part/harar_part.lef
	! $(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_CASES)/empty.txt tests/cases/handoff \
	  harar_part/harar_part.lef harar_part/harar_part.gds 2> $(HANDOFF_CASES)/empty.log
	grep "empty: harar_part/harar_part.gds" $(HANDOFF_CASES)/empty.log
	! $(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_CASES)/missing.txt tests/cases/handoff \
	  harar_part/harar_part.lef harar_part/harar_part_slow.lib 2> $(HANDOFF_CASES)/missing.log
	grep "missing: harar_part/harar_part_slow.lib" $(HANDOFF_CASES)/missing.log
	test ! -e $(HANDOFF_CASES)/empty.txt -a ! -e $(HANDOFF_CASES)/missing.txt
