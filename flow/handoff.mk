# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================
# GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of the
# routed partition and top, read back before they are listed. The levels
# are built first where their inputs changed.
.PHONY: handoff handoff-frozen
handoff: handoff-frozen handoff-eco

handoff-frozen: $(PART_BUILD)/6_final.gds $(VIEW_FILES) $(TOP_BUILD)/6_final.gds
	flow/handoff.sh

HELP_TARGETS += handoff handoff-frozen

# The same views of the kit-update ECO build, in build/handoff_eco
.PHONY: handoff-eco
handoff-eco: $(PART_ECO)/4_final.gds $(PART_ECO_VIEW_FILES) $(TOP_ECO)/4_final.gds
	HANDOFF_BUILD=eco flow/handoff.sh

HELP_TARGETS += handoff-eco

# The read-back against damaged copies of the partition's views
.PHONY: handoff-fault
handoff-fault:
	tests/faults/handoff_fault.sh

HELP_TARGETS += handoff-fault
