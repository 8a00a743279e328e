# ============================================================================
# kit.mk : derived kit files and shared make helpers
# ============================================================================
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_BUILD := build/kit

# Liberty decompressed once for Yosys and OpenROAD
KIT_LIB_GZ := $(filter-out %_250407.lib.gz,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_*.lib.gz))
KIT_LIB_TXT := $(filter-out %_FAKE.lib,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib))
KIT_LIBS   := $(patsubst $(KIT_DIR)/lib/NLDM/%.lib.gz,$(KIT_BUILD)/lib/%.lib,$(KIT_LIB_GZ)) \
              $(patsubst $(KIT_DIR)/lib/NLDM/%.lib,$(KIT_BUILD)/lib/%.lib,$(KIT_LIB_TXT))

$(KIT_BUILD)/lib/%.lib: $(KIT_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_BUILD)/lib/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: kit
kit: $(KIT_LIBS)
HELP_TARGETS += kit

# Content stamp: the file changes only when the listed inputs' content or
# names change, since the checkout is laid anew with fresh dates
update_sum = mkdir -p $(@D); sha1sum $(1) > $@.tmp; \
             if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Tools with pinned threads and a log per stage; openroad_at gives a stage
# whose thread count is fixed apart from NUM_THREADS
openroad_at = openroad -no_init -no_splash -threads $(1) -exit
OPENROAD = $(call openroad_at,$(NUM_THREADS))
YOSYS    = yosys -q
