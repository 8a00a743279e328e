# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================
# GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of the
# routed partition and top, read back before they are listed. The levels
# are built first where their inputs changed.
.PHONY: handoff
handoff: $(PART_BUILD)/6_final.gds $(VIEW_FILES) $(TOP_BUILD)/6_final.gds
	flow/handoff.sh

HELP_TARGETS += handoff

# The read-back against damaged copies of the partition's views
.PHONY: handoff-fault
handoff-fault:
	tests/faults/handoff_fault.sh

HELP_TARGETS += handoff-fault
