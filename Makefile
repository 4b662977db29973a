# PHYSICAL FLOW
include flow/flow.mk

# VERIFICATION
PYTHON ?= python3
SIGNOFF_OUT = $(BUILD_DIR)/signoff

.PHONY: model-test sim part-front top-front part-early top-early floorplan-check ci
model-test:
	$(PYTHON) -m pytest tests -q

sim:
	tb/run.sh

part-front:
	signoff run signoff/harar_part.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/part_front

top-front:
	signoff run signoff/harar_rot.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/top_front

part-early: part-place
	signoff run signoff/harar_part.toml --early $(PART_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/part_early

top-early: top-synth
	signoff run signoff/harar_rot.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/top_early

floorplan-check: part-place
	tests/run_floorplan_cases.sh $(PART_RESULTS)/3_place.odb

# PROJECT CHECKS
.PHONY: scan-shift scan-shift-part scan-shift-cases reset-x reset-x-cases
scan-shift: part-place top-place
	@status=0; \
	BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run.sh harar_part || status=1; \
	BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run.sh harar_rot --with-partitions || status=1; \
	exit $$status

scan-shift-part: part-place
	BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run.sh harar_part

scan-shift-cases: part-place
	BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run_cases.sh

reset-x:
	BUILD_DIR=$(BUILD_DIR) tests/reset_x/run.sh

reset-x-cases:
	BUILD_DIR=$(BUILD_DIR) tests/reset_x/run_cases.sh

# Every step runs even after a failure, and the summary line counts them.
CI_STEPS = model-test part-front top-front part-place part-early floorplan-check top-early \
  reset-x reset-x-cases scan-shift-part scan-shift-cases

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PICTURES
# The committed layout pictures in runs/ are written by these targets.
.PHONY: images
images:
	IMAGE_ODB=$(PART_RESULTS)/3_place.odb IMAGE_PNG=runs/harar_part_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=runs/harar_rot_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl
