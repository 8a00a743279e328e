# ============================================================================
# Makefile : build entry points
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: help FORCE
help:
	@echo "targets: $(sort $(HELP_TARGETS))"

include flow/common/kit.mk
include flow/part/part.mk
-include flow/top.mk
-include flow/checks.mk
-include eco/kit.mk
-include eco/eco.mk
-include eco/top_eco.mk
-include eco/checks.mk
# After the ECO fragments, whose folders its prerequisites name
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Protocol models and checks outside the flow
# ----------------------------------------------------------------------------
.PHONY: model four-state floorplan-check floorplan-check-fault ci signoff
model:
	bash model/murphi/run.sh

four-state:
	scripts/four_state.sh

floorplan-check: $(PART_BUILD)/3_place.odb
	scripts/check_floorplan.sh $(PART_BUILD)/3_place.odb

# One grid step larger, then one smaller: each must miss on its band
FAULT_PLACED ?= $(PART_BUILD)/3_place.odb
floorplan-check-fault:
	@mkdir -p build/faults
	for steps in 1 -1; do \
	  FAULT_ODB=$(FAULT_PLACED) FAULT_OUT=build/faults/outline_$$steps.odb FAULT_STEPS=$$steps \
	    $(OPENROAD) tests/faults/floorplan_outline.tcl > build/faults/outline_$$steps.log 2>&1 || exit 1; \
	  scripts/check_floorplan.sh build/faults/outline_$$steps.odb > build/faults/outline_$$steps.txt 2>&1; \
	  grep -E '^(MISS  (outline|utilization)|FLOORPLAN)' build/faults/outline_$$steps.txt; \
	  grep -q '^MISS  utilization' build/faults/outline_$$steps.txt || exit 1; \
	done

ci:
	bash scripts/ci.sh

# Every level to GDS, then sign-off and the own checks; hours, outside CI
signoff:
	scripts/signoff_all.sh

# The same, with each sign-off configuration held to its release bars
release:
	SIGNOFF_RELEASE=1 scripts/signoff_all.sh

HELP_TARGETS += model four-state floorplan-check floorplan-check-fault ci signoff release
