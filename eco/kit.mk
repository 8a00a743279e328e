# ============================================================================
# kit.mk : updated kit for the ECO, derived at build time
# ============================================================================
KIT_UPDATE := build/kit_update

KIT_UPDATE_INPUTS := $(KIT_LIB_GZ) $(KIT_LIB_TXT) $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl \
                     flow/common/kit.tcl eco/kit_update.py

$(KIT_UPDATE)/inputs.sum: FORCE
	@$(call update_sum,$(KIT_UPDATE_INPUTS))

# ----------------------------------------------------------------------------
# Liberty, extraction rules, estimate settings and dont-use list
# ----------------------------------------------------------------------------
$(KIT_UPDATE)/withdrawn.tsv: $(KIT_UPDATE)/inputs.sum
	@mkdir -p $(KIT_UPDATE)/logs
	python3 eco/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE) 2>&1 | tee $(KIT_UPDATE)/logs/kit_update.log

# ----------------------------------------------------------------------------
# Own check against the installed kit, and its planted faults
# ----------------------------------------------------------------------------
.PHONY: kit-update kit-update-check kit-update-fault
kit-update: $(KIT_UPDATE)/withdrawn.tsv

kit-update-check: $(KIT_UPDATE)/withdrawn.tsv
	python3 eco/kit_update_check.py --kit $(KIT_DIR) --derived $(KIT_UPDATE) 2>&1 | tee $(KIT_UPDATE)/logs/check.log

kit-update-fault: $(KIT_UPDATE)/withdrawn.tsv
	tests/faults/kit_update_fault.sh $(KIT_DIR) $(KIT_UPDATE)

HELP_TARGETS += kit-update kit-update-check kit-update-fault

# ----------------------------------------------------------------------------
# Cost on the signed-off levels
# ----------------------------------------------------------------------------
ESTIMATE_PART_ODB ?= build/part/6_final.odb
ESTIMATE_TOP_ODB  ?= build/top/6_final.odb
ESTIMATE_VIEWS    ?= build/part/views

.PHONY: kit-update-estimate
kit-update-estimate: $(KIT_UPDATE)/withdrawn.tsv
	@mkdir -p build/eco
	python3 eco/estimate.py --part $(ESTIMATE_PART_ODB) --top $(ESTIMATE_TOP_ODB) --views $(ESTIMATE_VIEWS) \
	  --kit-update $(KIT_UPDATE) --out build/eco/estimate 2>&1 | tee build/eco/estimate.log

HELP_TARGETS += kit-update-estimate
