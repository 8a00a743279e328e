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
-include flow/handoff.mk
-include eco/kit.mk

# ----------------------------------------------------------------------------
# Protocol models and checks outside the flow
# ----------------------------------------------------------------------------
.PHONY: model four-state floorplan-check ci signoff
model:
	bash model/murphi/run.sh

four-state:
	scripts/four_state.sh

floorplan-check: $(PART_BUILD)/3_place.odb
	scripts/check_floorplan.sh $(PART_BUILD)/3_place.odb

ci:
	bash scripts/ci.sh

# Every level to GDS, then sign-off and the own checks; hours, outside CI
signoff:
	scripts/signoff_all.sh

HELP_TARGETS += model four-state floorplan-check ci signoff
