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
.PHONY: model four-state reset-access reset-access-fault port-reset port-reset-fault floorplan-check floorplan-check-fault ci signoff
model:
	bash model/murphi/run.sh

four-state:
	scripts/four_state.sh

# Core reset swept across register accesses. The fault run takes the hub
# without its reset rule, on which every test must fail by its own verdict.
reset-access:
	scripts/reset_access.sh

reset-access-fault:
	rm -rf build/faults/reset_access_rtl
	mkdir -p build/faults
	cp -r rtl build/faults/reset_access_rtl
	patch -s -d build/faults/reset_access_rtl -p2 < tests/faults/hub_reset_repeat.patch
	RESET_ACCESS_OUT=build/faults/reset_access scripts/reset_access.sh build/faults/reset_access_rtl \
	  > build/faults/reset_access.txt 2>&1 || true
	tail -n 7 build/faults/reset_access.txt
	test $$(grep -cE '^(alloc|retire|write|commit|read_id): FAIL \([0-9]+ s\)' build/faults/reset_access.txt) -eq 5

# Register-port reset across a withheld RETIRE and a withheld second
# COMMIT. Each fault run takes the hub with one of the three drops of a
# withheld request undone, on which that test must fail by its own verdict.
port-reset:
	scripts/port_reset.sh

port-reset-fault:
	@mkdir -p build/faults
	@for fault in hub_hold_stuck:retire hub_commit_stuck:commit hub_commit_request:commit; do \
	  patch_name=$${fault%:*}; test_name=$${fault#*:}; \
	  rm -rf build/faults/port_reset_rtl; \
	  cp -r rtl build/faults/port_reset_rtl; \
	  patch -s -d build/faults/port_reset_rtl -p2 < tests/faults/$$patch_name.patch || exit 1; \
	  PORT_RESET_OUT=build/faults/port_reset_$$patch_name scripts/port_reset.sh build/faults/port_reset_rtl \
	    > build/faults/port_reset_$$patch_name.txt 2>&1; \
	  grep -E '^[a-z]+_[0-9.]+: ' build/faults/port_reset_$$patch_name.txt | sed "s/^/$$patch_name /"; \
	  test $$(grep -cE "^$${test_name}_[0-9.]+: FAIL \([0-9]+ s\) $$test_name: trial" build/faults/port_reset_$$patch_name.txt) -eq 2 || exit 1; \
	done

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

HELP_TARGETS += model four-state reset-access reset-access-fault port-reset port-reset-fault floorplan-check floorplan-check-fault ci signoff release
