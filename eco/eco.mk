# ============================================================================
# eco.mk : kit-update ECO of the signed-off partition
# ============================================================================
PART_ECO       ?= build/part_eco
PART_ECO_LOGS  := $(PART_ECO)/logs
PART_ECO_START ?= build/part/6_final.odb

PART_ECO_KIT    := $(KIT_UPDATE)/withdrawn.tsv $(KIT_UPDATE)/dont_use.tcl $(KIT_UPDATE)/setRC.tcl \
                   $(KIT_UPDATE)/rcx_patterns.rules
PART_ECO_COMMON := $(FLOW_COMMON) eco/session.tcl

# Stage sessions take their folder from ECO_DIR, so that a scratch run can
# name its own
PART_ECO_RUN = ECO_LEVEL=part ECO_DIR=$(PART_ECO) $(OPENROAD)

# Raised-capacitance extraction of a database, by the flow's method
eco_extract = ECO_EXTRACT_DB=$(1) ECO_EXTRACT_RULES=$(KIT_UPDATE)/rcx_patterns.rules ECO_EXTRACT_SPEF=$(2) \
              $(OPENROAD) eco/extract.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The frozen database is an input here, never a target: the ECO does not
# rebuild it
$(PART_ECO)/start.sum: $(KIT_UPDATE)/withdrawn.tsv FORCE
	@$(call update_sum,$(PART_ECO_START) $(PART_ECO_KIT) $(PART_ECO_COMMON) eco/extract.tcl \
	  eco/instances.tcl eco/withdrawn.tcl)

$(PART_ECO)/repair.sum: $(PART_ECO)/1_withdrawn.odb FORCE
	@$(call update_sum,$(PART_ECO)/1_withdrawn.odb $(PART_ECO_KIT) $(PART_ECO_COMMON) $(PART_SDC) \
	  eco/part_repair.tcl)

$(PART_ECO)/route.sum: $(PART_ECO)/2_repair.odb FORCE
	@$(call update_sum,$(PART_ECO)/2_repair.odb $(PART_ECO_COMMON) eco/route.tcl)

$(PART_ECO)/recover.sum: $(PART_ECO)/3_route.odb FORCE
	@$(call update_sum,$(PART_ECO)/3_route.odb $(PART_ECO_KIT) $(PART_ECO_COMMON) $(PART_SDC) \
	  eco/extract.tcl eco/part_recover.tcl)

$(PART_ECO)/final.sum: $(PART_ECO)/3_recover.odb FORCE
	@$(call update_sum,$(PART_ECO)/3_recover.odb $(PART_ECO_COMMON) $(KIT_UPDATE)/rcx_patterns.rules \
	  eco/extract.tcl eco/instances.tcl eco/final.tcl)

# ----------------------------------------------------------------------------
# Start tables and parasitics, withdrawn instances
# ----------------------------------------------------------------------------
$(PART_ECO)/start.tsv: $(PART_ECO)/start.sum
	@mkdir -p $(PART_ECO_LOGS)
	$(call eco_extract,$(PART_ECO_START),$(PART_ECO)/0_start.spef) 2>&1 | tee $(PART_ECO_LOGS)/0_extract.log
	ECO_TABLE_DB=$(PART_ECO_START) ECO_TABLE_OUT=$@ $(PART_ECO_RUN) eco/instances.tcl 2>&1 \
	  | tee $(PART_ECO_LOGS)/0_table.log

$(PART_ECO)/1_withdrawn.odb: $(PART_ECO)/start.tsv
	ECO_START=$(PART_ECO_START) $(PART_ECO_RUN) eco/withdrawn.tcl 2>&1 | tee $(PART_ECO_LOGS)/1_withdrawn.log
	$(call eco_extract,$@,$(PART_ECO)/1_withdrawn.spef) 2>&1 | tee $(PART_ECO_LOGS)/1_extract.log

# ----------------------------------------------------------------------------
# Repair, route, recovery and final database
# ----------------------------------------------------------------------------
$(PART_ECO)/2_repair.odb: $(PART_ECO)/repair.sum
	$(PART_ECO_RUN) eco/part_repair.tcl 2>&1 | tee $(PART_ECO_LOGS)/2_repair.log

# Up to three attempts, each in a session of its own, since a failed
# detailed route lists the nets that the next one must route again
$(PART_ECO)/3_route.odb: $(PART_ECO)/route.sum
	rm -f $(PART_ECO)/3_route_access.txt
	for attempt in 1 2 3; do \
	  $(PART_ECO_RUN) eco/route.tcl 2>&1 | tee $(PART_ECO_LOGS)/3_route_$$attempt.log && break; \
	  grep -q 'FLW-0213' $(PART_ECO_LOGS)/3_route_$$attempt.log || exit 1; \
	done; test -f $@

# Flavor swaps on the routed wires, which keep every wire as it is
$(PART_ECO)/3_recover.odb: $(PART_ECO)/recover.sum
	$(call eco_extract,$(PART_ECO)/3_route.odb,$(PART_ECO)/3_route.spef) 2>&1 | tee $(PART_ECO_LOGS)/3_extract.log
	$(PART_ECO_RUN) eco/part_recover.tcl 2>&1 | tee $(PART_ECO_LOGS)/3_recover.log

$(PART_ECO)/4_final.odb: $(PART_ECO)/final.sum
	ECO_ROUTED=$(PART_ECO)/3_recover.odb $(PART_ECO_RUN) eco/final.tcl 2>&1 | tee $(PART_ECO_LOGS)/4_final.log
	$(call eco_extract,$@,$(PART_ECO)/4_final.spef) 2>&1 | tee $(PART_ECO_LOGS)/4_extract.log

# The memory ships no layout: its cell stays empty in the GDS
$(PART_ECO)/4_final.gds: $(PART_ECO)/4_final.odb
	$${PYTHON_EXE:-python3} flow/common/gds.py $(PART_ECO)/4_final.def $@ --top acl_part \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(PART_LEFS) \
	  --gds $(foreach flavor,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fakeram.*' 2>&1 | tee $(PART_ECO_LOGS)/4_gds.log

# ----------------------------------------------------------------------------
# Views of the ECO partition for the top's ECO
# ----------------------------------------------------------------------------
PART_ECO_VIEWS := $(PART_ECO)/views
PART_ECO_VIEW_FILES := $(PART_ECO_VIEWS)/acl_part.lef $(VIEW_CORNERS:%=$(PART_ECO_VIEWS)/acl_part_%.lib)

$(PART_ECO_VIEWS)/views.sum: $(PART_ECO)/4_final.odb FORCE
	@$(call update_sum,$(PART_ECO)/4_final.odb $(PART_ECO)/4_final.spef $(PART_ECO_KIT) $(PART_ECO_COMMON) \
	  $(PART_SDC) eco/part_views.tcl)

$(PART_ECO_VIEWS)/acl_part.lef: $(PART_ECO_VIEWS)/views.sum
	@mkdir -p $(PART_ECO_VIEWS)/logs
	VIEW_STEP=lef $(PART_ECO_RUN) eco/part_views.tcl 2>&1 | tee $(PART_ECO_VIEWS)/logs/lef.log

$(PART_ECO_VIEWS)/acl_part_%.lib: $(PART_ECO_VIEWS)/views.sum $(PART_ECO_VIEWS)/acl_part.lef
	VIEW_STEP=$* $(PART_ECO_RUN) eco/part_views.tcl 2>&1 | tee $(PART_ECO_VIEWS)/logs/$*.log

# ----------------------------------------------------------------------------
# Own checks: changed instances, withdrawn cells, timing on the updated kit
# ----------------------------------------------------------------------------
$(PART_ECO)/final.tsv: $(PART_ECO)/4_final.odb
	ECO_TABLE_DB=$< ECO_TABLE_OUT=$@ $(PART_ECO_RUN) eco/instances.tcl 2>&1 | tee $(PART_ECO_LOGS)/4_table.log

$(PART_ECO)/eco_check.txt: $(PART_ECO)/final.tsv eco/eco_check.py
	python3 eco/eco_check.py --start $(PART_ECO)/start.tsv --eco $(PART_ECO)/final.tsv \
	  --withdrawn $(KIT_UPDATE)/withdrawn.tsv | tee $@

$(PART_ECO)/timing_after.txt: $(PART_ECO)/4_final.odb eco/timing.py eco/estimate.tcl
	python3 eco/timing.py --db $(PART_ECO)/4_final.odb --spef $(PART_ECO)/4_final.spef \
	  --kit-update $(KIT_UPDATE) --out $(PART_ECO)/timing_after --judge | tee $@

$(PART_ECO)/timing_before.txt: $(PART_ECO)/start.tsv eco/timing.py eco/estimate.tcl
	python3 eco/timing.py --db $(PART_ECO_START) --spef $(PART_ECO)/0_start.spef \
	  --kit-update $(KIT_UPDATE) --out $(PART_ECO)/timing_before | tee $@

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: part-eco part-eco-views part-eco-check part-eco-timing part-eco-fault part-eco-clean
part-eco: $(PART_ECO)/4_final.gds $(PART_ECO)/eco_check.txt $(PART_ECO)/timing_after.txt $(PART_ECO_VIEW_FILES)
part-eco-views: $(PART_ECO_VIEW_FILES)
part-eco-check: $(PART_ECO)/eco_check.txt
part-eco-timing: $(PART_ECO)/timing_before.txt $(PART_ECO)/timing_after.txt

part-eco-fault: $(PART_ECO)/4_final.odb
	tests/faults/eco_fault.sh part $(PART_ECO) $(KIT_UPDATE) $(PART_ECO_START)

part-eco-clean:
	rm -rf $(PART_ECO)

HELP_TARGETS += part-eco part-eco-views part-eco-check part-eco-timing part-eco-fault part-eco-clean
