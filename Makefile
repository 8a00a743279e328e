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
