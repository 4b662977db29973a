# LEVELS
NUM_CORES ?= 8
BUILD_DIR ?= $(CURDIR)/build
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

level_make = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects

PART_MAKE = $(call level_make,harar_part) MEMORY_VIEWS=$(MEMORY_VIEWS)
TOP_MAKE = $(call level_make,harar_rot) MEMORY_VIEWS=$(MEMORY_VIEWS)
PART_RESULTS = $(BUILD_DIR)/harar_part/results
TOP_RESULTS = $(BUILD_DIR)/harar_rot/results

# MEMORY VIEWS
# The kit's memory Liberty limits read data to 6.4e-14 pF, which is 64 fF written in
# farads (its tables end at 0.064 pF), and the resizer stops on it. The flow reads
# copies with the limit the tables imply.
MEMORY_VIEWS = $(BUILD_DIR)/memory_views
memory_names = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
memory_corners = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
memory_libs = $(foreach memory,$(memory_names),$(foreach corner,$(memory_corners),$(MEMORY_VIEWS)/$(memory)_$(corner).lib))

$(MEMORY_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q "max_capacitance : 0.064" $@.tmp
	mv $@.tmp $@

# CUT SPACING AT THE TOP
# Sign-off's extraction reads the kit's Via1 to Via4 with a closing of 0.105 um
# (grow and shrink), which joins two cuts that stand at exactly the minimum
# spacing of 0.22 um. In run 030 the router gave pins B and C of one nor3_1 at the
# top a Via1 each, 0.41 um apart on their off-track access points; both cuts are
# legal, and the extraction read the two inputs as one net (a short between
# net22114 and _06533_). The top routes with a copy of the technology LEF whose
# spacing between those cuts is 0.23 um; the vias themselves are the kit's.
TECH_VIEW = $(MEMORY_VIEWS)/sg13g2_tech_cut_spacing.lef
memory_libs += $(TECH_VIEW)

$(TECH_VIEW): $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
	mkdir -p $(@D)
	awk '/^LAYER Via[1-4]$$/ { cut = 1 } /^END Via[1-4]$$/ { cut = 0 } \
	  cut && /^ *SPACING[ \t]+0\.22 ;/ { sub(/0\.22/, "0.23"); changed++ } { print } \
	  END { if (changed != 4) { print "expected 4 cut spacings, changed " changed > "/dev/stderr"; exit 1 } }' $< > $@.tmp
	mv $@.tmp $@

# PARTITION
.PHONY: part-synth part-floorplan part-place part-views part-clean
part-synth: $(memory_libs)
	$(PART_MAKE) synth

part-floorplan: $(memory_libs)
	$(PART_MAKE) floorplan

part-place: $(memory_libs)
	$(PART_MAKE) place

# One session for each corner, because a session with several corners writes the
# slow clock-to-output into every view. The views come from the routed partition.
# CI stops at placement and takes them from the placed one (PART_VIEW_SOURCE=3_place).
PART_VIEW_SOURCE ?= 6_views
part-views: $(PART_RESULTS)/harar_part.lef

$(PART_RESULTS)/3_place.odb: | $(memory_libs)
	$(PART_MAKE) place

$(PART_RESULTS)/6_final.odb: | $(memory_libs)
	$(PART_MAKE) finish

# The views are written without the clock port's driving cell. Its delay would be
# counted into every arc, while at the top the port is driven by the top's tree.
$(PART_RESULTS)/6_views.odb: $(PART_RESULTS)/6_final.odb
	grep -q "set_driving_cell.*get_ports {clk_core}" $(PART_RESULTS)/6_final.sdc
	grep -v "set_driving_cell.*get_ports {clk_core}" $(PART_RESULTS)/6_final.sdc > $(PART_RESULTS)/6_views.sdc
	cp $(PART_RESULTS)/6_final.spef $(PART_RESULTS)/6_views.spef
	cp $(PART_RESULTS)/6_final.odb $@

$(PART_RESULTS)/harar_part.lef: $(PART_RESULTS)/$(PART_VIEW_SOURCE).odb
	$(PART_MAKE) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=$(PART_VIEW_SOURCE)
	$(PART_MAKE) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=$(PART_VIEW_SOURCE)
	$(PART_MAKE) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=$(PART_VIEW_SOURCE)

part-clean:
	rm -rf $(BUILD_DIR)/harar_part

# TOP
.PHONY: top-synth top-floorplan top-place top-clean
top-synth: $(memory_libs) part-views
	$(TOP_MAKE) synth

top-floorplan: $(memory_libs) part-views
	$(TOP_MAKE) floorplan

top-place: $(memory_libs) part-views
	$(TOP_MAKE) place

top-clean:
	rm -rf $(BUILD_DIR)/harar_rot

# CHECKS
.PHONY: part-check top-check
check_floorplan = openroad -python -no_init tests/check_floorplan.py --plan flow/$(1)/plan.json \
  --outline $(BUILD_DIR)/$(1)/reports/outline.json $(BUILD_DIR)/$(1)/results/3_place.odb

part-check:
	$(call check_floorplan,harar_part)

top-check:
	$(call check_floorplan,harar_rot)

# PARTITION LAYOUT
# Global routing is a target of its own, so that its overflow and timing can be
# judged before the long detailed route starts.
.PHONY: part-cts part-grt part-route part-final
part-cts: $(memory_libs)
	$(PART_MAKE) cts

part-grt: $(memory_libs)
	$(PART_MAKE) grt

part-route: $(memory_libs)
	$(PART_MAKE) route

part-final: $(memory_libs)
	$(PART_MAKE) finish

# TOP LAYOUT
# The top's clock tree is balanced against the partitions' insertion delay, which the
# views give, so these targets build the views of the routed partition first.
.PHONY: top-cts top-grt top-route top-final
top-cts: $(memory_libs) part-views
	$(TOP_MAKE) cts

top-grt: $(memory_libs) part-views
	$(TOP_MAKE) grt

top-route: $(memory_libs) part-views
	$(TOP_MAKE) route

top-final: $(memory_libs) part-views
	$(TOP_MAKE) finish

$(TOP_RESULTS)/6_final.odb: | $(memory_libs) part-views
	$(TOP_MAKE) finish
