# ============================================================================
# checks.mk : the project's own checks on the ECO databases
# ============================================================================
ECO_CHECK_PART_ODB ?= $(PART_ECO)/4_final.odb
ECO_CHECK_TOP_ODB  ?= $(TOP_ECO)/4_final.odb
ECO_CHECK_PART_OUT ?= build/signoff/acl_part_eco
ECO_CHECK_TOP_OUT  ?= build/signoff/acl_top_eco
ECO_CHECK_VIEWS    ?= $(PART_ECO_VIEWS)
ECO_CHECK_LIB      ?= $(KIT_UPDATE)/lib
ECO_CHECK_DIR      ?= build/eco_checks

# The ECO moves no scan flop between chains, so the frozen chain reports
# still describe it. Each chain is walked again in the ECO database, so a
# chain that the ECO broke fails all the same.
ECO_CHECK_PART_CHAINS ?= build/part/reports/scan_chains.txt
ECO_CHECK_TOP_CHAINS  ?= build/top/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Inputs of each check
# ----------------------------------------------------------------------------
# Variables given on the inner make's command line also reach the scripts'
# environment, which is where the scripts read most of them
ECO_CHECK_VARS = \
  HIER_PART_OUT=$(ECO_CHECK_PART_OUT) HIER_TOP_OUT=$(ECO_CHECK_TOP_OUT) \
  HIER_PART_ODB=$(ECO_CHECK_PART_ODB) HIER_TOP_ODB=$(ECO_CHECK_TOP_ODB) \
  HIER_BUILD=$(ECO_CHECK_DIR)/hier HIER_LIB_DIR=$(ECO_CHECK_LIB) \
  IR_TOTAL_CONFIGS="signoff/acl_top_eco.toml signoff/acl_part_eco.toml" \
  PART_ODB=$(ECO_CHECK_PART_ODB) TOP_ODB=$(ECO_CHECK_TOP_ODB) IDLE_POWER_OUT=$(ECO_CHECK_DIR)/power/run \
  IDLE_POWER_LIB_DIR=$(ECO_CHECK_LIB) IDLE_POWER_RC_DIR=$(KIT_UPDATE) IDLE_POWER_VIEWS=$(ECO_CHECK_VIEWS) \
  SCAN_PART_DB=$(ECO_CHECK_PART_ODB) SCAN_TOP_DB=$(ECO_CHECK_TOP_ODB) SCAN_OUT=$(ECO_CHECK_DIR)/scan \
  SCAN_PART_CHAINS=$(ECO_CHECK_PART_CHAINS) SCAN_TOP_CHAINS=$(ECO_CHECK_TOP_CHAINS) SCAN_LIB_DIR=$(ECO_CHECK_LIB) \
  FOUR_STATE_OUT=$(ECO_CHECK_DIR)/four_state HIER_PART_VIEWS=$(ECO_CHECK_VIEWS) TOP_STA_OUT=$(ECO_CHECK_DIR)/top_sta

# The ECO does not change the RTL, so the four-state run repeats the frozen
# one. It is run anyway to keep the set whole.
ECO_CHECK_LIST := four-state flat-timing clock-tree ir-total level-targets idle-power scan-shift port-budgets

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
# No prerequisites: a missing database or sign-off output fails its check
# and never starts an ECO build
.PHONY: eco-checks eco-checks-fault
eco-checks:
	@mkdir -p $(ECO_CHECK_DIR)
	@failed=""; \
	for check in $(ECO_CHECK_LIST); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > $(ECO_CHECK_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  verdict=$$(grep -E ' (PASS|FAIL|DONE)' $(ECO_CHECK_DIR)/$$check.log | tail -n 1); \
	  printf '%-15s %s (%d s)\n' $$check "$${verdict:-no verdict, see $(ECO_CHECK_DIR)/$$check.log}" $$((SECONDS - start)); \
	done; \
	echo "$(words $(ECO_CHECK_LIST)) checks, failed:$${failed:- none}"; \
	test -z "$$failed"

# A withdrawn scan flop put back into a copy of the ECO partition must fail
# flat timing on the updated Liberty
eco-checks-fault:
	tests/faults/eco_withdrawn_flat.sh $(ECO_CHECK_PART_ODB) $(ECO_CHECK_PART_OUT) $(ECO_CHECK_TOP_OUT) \
	  $(ECO_CHECK_LIB) $(ECO_CHECK_DIR)/faults

HELP_TARGETS += eco-checks eco-checks-fault
