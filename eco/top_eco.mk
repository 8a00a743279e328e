# ============================================================================
# top_eco.mk : kit-update ECO of the signed-off top, with the ECO partition
# ============================================================================
TOP_ECO       ?= build/top_eco
TOP_ECO_LOGS  := $(TOP_ECO)/logs
TOP_ECO_START ?= build/top/6_final.odb

TOP_ECO_COMMON := $(TOP_COMMON) eco/session.tcl
TOP_ECO_RUN     = ECO_LEVEL=top ECO_DIR=$(TOP_ECO) $(OPENROAD)
TOP_ECO_VIEWS  := $(PART_ECO_VIEWS)/acl_part.lef $(VIEW_CORNERS:%=$(PART_ECO_VIEWS)/acl_part_%.lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The frozen top is an input here, never a target
$(TOP_ECO)/start.sum: $(KIT_UPDATE)/withdrawn.tsv FORCE
	@$(call update_sum,$(TOP_ECO_START) $(PART_ECO_KIT) $(TOP_ECO_COMMON) eco/extract.tcl \
	  eco/instances.tcl eco/withdrawn.tcl)

$(TOP_ECO)/repair.sum: $(TOP_ECO)/1_withdrawn.odb $(TOP_ECO_VIEWS) FORCE
	@$(call update_sum,$(TOP_ECO)/1_withdrawn.odb $(TOP_ECO_VIEWS) $(PART_ECO_KIT) $(TOP_ECO_COMMON) \
	  $(TOP_SDC) flow/top/procs.tcl eco/top_repair.tcl)

$(TOP_ECO)/route.sum: $(TOP_ECO)/2_repair.odb FORCE
	@$(call update_sum,$(TOP_ECO)/2_repair.odb $(TOP_ECO_COMMON) eco/route.tcl)

$(TOP_ECO)/final.sum: $(TOP_ECO)/3_route.odb FORCE
	@$(call update_sum,$(TOP_ECO)/3_route.odb $(TOP_ECO_COMMON) $(KIT_UPDATE)/rcx_patterns.rules \
	  eco/extract.tcl eco/instances.tcl eco/final.tcl)

# ----------------------------------------------------------------------------
# Start table and parasitics, withdrawn instances
# ----------------------------------------------------------------------------
$(TOP_ECO)/start.tsv: $(TOP_ECO)/start.sum
	@mkdir -p $(TOP_ECO_LOGS)
	$(call eco_extract,$(TOP_ECO_START),$(TOP_ECO)/0_start.spef) 2>&1 | tee $(TOP_ECO_LOGS)/0_extract.log
	ECO_TABLE_DB=$(TOP_ECO_START) ECO_TABLE_OUT=$@ $(TOP_ECO_RUN) eco/instances.tcl 2>&1 \
	  | tee $(TOP_ECO_LOGS)/0_table.log

$(TOP_ECO)/1_withdrawn.odb: $(TOP_ECO)/start.tsv
	ECO_START=$(TOP_ECO_START) $(TOP_ECO_RUN) eco/withdrawn.tcl 2>&1 | tee $(TOP_ECO_LOGS)/1_withdrawn.log
	$(call eco_extract,$@,$(TOP_ECO)/1_withdrawn.spef) 2>&1 | tee $(TOP_ECO_LOGS)/1_extract.log

# ----------------------------------------------------------------------------
# Repair, route and final database
# ----------------------------------------------------------------------------
$(TOP_ECO)/2_repair.odb: $(TOP_ECO)/repair.sum
	$(TOP_ECO_RUN) eco/top_repair.tcl 2>&1 | tee $(TOP_ECO_LOGS)/2_repair.log

# Up to three attempts, each in a session of its own, as at the partition
$(TOP_ECO)/3_route.odb: $(TOP_ECO)/route.sum
	rm -f $(TOP_ECO)/3_route_access.txt
	for attempt in 1 2 3; do \
	  $(TOP_ECO_RUN) eco/route.tcl 2>&1 | tee $(TOP_ECO_LOGS)/3_route_$$attempt.log && break; \
	  grep -q 'FLW-0213' $(TOP_ECO_LOGS)/3_route_$$attempt.log || exit 1; \
	done; test -f $@

$(TOP_ECO)/4_final.odb: $(TOP_ECO)/final.sum
	$(TOP_ECO_RUN) eco/final.tcl 2>&1 | tee $(TOP_ECO_LOGS)/4_final.log
	$(call eco_extract,$@,$(TOP_ECO)/4_final.spef) 2>&1 | tee $(TOP_ECO_LOGS)/4_extract.log

# The top's GDS holds the ECO partition's, whose memories stay empty. The
# short-edge warning fails the stage as in the top flow.
TOP_ECO_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeram_256x128.lef $(PART_ECO_VIEWS)/acl_part.lef
TOP_ECO_GDS_IN := $(foreach flavor,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                  $(PART_ECO)/4_final.gds

$(TOP_ECO)/4_final.gds: $(TOP_ECO)/4_final.odb $(PART_ECO)/4_final.gds $(PART_ECO_VIEWS)/acl_part.lef
	$${PYTHON_EXE:-python3} flow/common/gds.py $(TOP_ECO)/4_final.def $@ --top acl_top \
	  --lef $(TOP_ECO_LEFS) --gds $(TOP_ECO_GDS_IN) --allow-empty 'fakeram.*' 2>&1 | tee $(TOP_ECO_LOGS)/4_gds.log
	@if grep -q "short-edged" $(TOP_ECO_LOGS)/4_gds.log; then \
	  echo "ERROR: KLayout joined short wire segments, see $(TOP_ECO_LOGS)/4_gds.log"; rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks: changed instances, withdrawn cells, timing on the updated kit
# ----------------------------------------------------------------------------
$(TOP_ECO)/final.tsv: $(TOP_ECO)/4_final.odb
	ECO_TABLE_DB=$< ECO_TABLE_OUT=$@ $(TOP_ECO_RUN) eco/instances.tcl 2>&1 | tee $(TOP_ECO_LOGS)/4_table.log

$(TOP_ECO)/eco_check.txt: $(TOP_ECO)/final.tsv eco/eco_check.py
	python3 eco/eco_check.py --start $(TOP_ECO)/start.tsv --eco $(TOP_ECO)/final.tsv \
	  --withdrawn $(KIT_UPDATE)/withdrawn.tsv | tee $@

$(TOP_ECO)/timing_after.txt: $(TOP_ECO)/4_final.odb $(TOP_ECO_VIEWS) eco/timing.py eco/estimate.tcl
	python3 eco/timing.py --level top --views $(PART_ECO_VIEWS) --db $(TOP_ECO)/4_final.odb \
	  --spef $(TOP_ECO)/4_final.spef --kit-update $(KIT_UPDATE) --out $(TOP_ECO)/timing_after --judge | tee $@

$(TOP_ECO)/timing_before.txt: $(TOP_ECO)/start.tsv $(TOP_ECO_VIEWS) eco/timing.py eco/estimate.tcl
	python3 eco/timing.py --level top --views $(PART_ECO_VIEWS) --db $(TOP_ECO_START) \
	  --spef $(TOP_ECO)/0_start.spef --kit-update $(KIT_UPDATE) --out $(TOP_ECO)/timing_before | tee $@

# Picture of the top ECO: the cells it added or gave another master, in red
$(TOP_ECO)/top_eco.png: $(TOP_ECO)/4_final.odb $(TOP_ECO)/start.tsv flow/top/picture.tcl flow/top/picture.py
	PICTURE_START=$(TOP_ECO)/start.tsv PICTURE_DB=$< PICTURE_DUMP=$(TOP_ECO)/top_eco.txt \
	  $(OPENROAD) flow/top/picture.tcl > $(TOP_ECO_LOGS)/picture.log 2>&1
	python3 flow/top/picture.py $(TOP_ECO)/top_eco.txt $@

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: top-eco top-eco-check top-eco-timing top-eco-fault top-eco-picture top-eco-clean
top-eco: $(TOP_ECO)/4_final.gds $(TOP_ECO)/eco_check.txt $(TOP_ECO)/timing_after.txt
top-eco-check: $(TOP_ECO)/eco_check.txt
top-eco-timing: $(TOP_ECO)/timing_before.txt $(TOP_ECO)/timing_after.txt
top-eco-picture: $(TOP_ECO)/top_eco.png

top-eco-fault: $(TOP_ECO)/4_final.odb $(TOP_ECO)/start.tsv
	tests/faults/eco_fault.sh top $(TOP_ECO) $(KIT_UPDATE) $(TOP_ECO_START)

top-eco-clean:
	rm -rf $(TOP_ECO)

HELP_TARGETS += top-eco top-eco-check top-eco-timing top-eco-fault top-eco-picture top-eco-clean
