HANDOFF_LEVELS = sae sae_eco
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/views.sdc
handoff_sdc_func = $(SDC_FILE)
handoff_sdc_shift = $(SHIFT_SDC_FILE)

# LEVEL LIBRARIES AND EXTRACTION
ifeq ($(LEVEL),sae_eco)
HANDOFF_LIBS_SS = $(KIT_LIB_FILES)
HANDOFF_LIBS_TT = $(KIT_TYPICAL_LIB_FILES)
HANDOFF_LIBS_FF = $(KIT_FAST_LIB_FILES)
HANDOFF_RULES = $(KIT_RCX_RULES)
HANDOFF_SET_RC = $(KIT_SET_RC)
HANDOFF_CHANGES = $(BUILD_DIR)/eco_changes.txt
else
HANDOFF_LIBS_SS = $(LIB_FILES)
HANDOFF_LIBS_TT = $(call lib_files,TT)
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SET_RC = $(PLATFORM_DIR)/setRC.tcl
HANDOFF_CHANGES =
endif

HANDOFF_INPUTS = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(HANDOFF_RULES) $(HANDOFF_SET_RC) $(HANDOFF_CHANGES) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))

handoff_env = LEVEL=$(LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" SDC_FILE=$(SDC_FILE)
handoff_run = echo "handoff $(LEVEL): $(3)"; $(handoff_env) $(2) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

.PHONY: handoff handoff-level

# VIEWS
# The views are written again on every call, because their inputs belong to the level's own build.
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff-%:
	$(MAKE) --no-print-directory handoff-level LEVEL=$*

$(HANDOFF_LOGS) $(HANDOFF_DIR)/check:
	mkdir -p $@

handoff-level: | $(HANDOFF_LOGS)
	@for input in $(HANDOFF_INPUTS); do \
		test -s $$input || { echo "FAIL handoff $(LEVEL): $$input is missing"; exit 1; }; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),test -n "$(HANDOFF_LIBS_$(corner))" || { echo "FAIL handoff $(LEVEL): no $(corner) Liberty"; exit 1; };)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	@$(call handoff_run,$(FLOW_DIR)/handoff.tcl,HANDOFF_LIB_FILES="$(HANDOFF_LIBS_SS)" HANDOFF_RULES=$(HANDOFF_RULES) \
		HANDOFF_SET_RC=$(HANDOFF_SET_RC),views)
	sed '/set_driving_cell/d' $(SDC_FILE) > $(HANDOFF_VIEW_SDC)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(FLOW_DIR)/handoff_liberty.tcl,CORNER=$(corner) \
		HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(corner))" HANDOFF_VIEW_SDC=$(HANDOFF_VIEW_SDC) \
		HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib,liberty_$(corner));)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(FLOW_DIR)/handoff_sdc.tcl,MODE=$(mode) \
		HANDOFF_MODE_SDC=$(handoff_sdc_$(mode)) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_SS)",sdc_$(mode));)
	$(if $(HANDOFF_CHANGES),cp $(HANDOFF_CHANGES) $(HANDOFF_DIR)/$(LEVEL)_eco_changes.txt)
	@grep "^handoff:" $(HANDOFF_LOGS)/views.log
	@ls $(HANDOFF_DIR)
