HANDOFF_LEVELS = sae sae_eco sae_lp sae_fast sae_compact sae_metal
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_BUILD = build/$(LEVEL)
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/views.sdc
HANDOFF_SDC = $(if $(filter sae_fast,$(LEVEL)),$(FAST_SDC_DIR)/func.sdc,$(SDC_FILE))
handoff_sdc_func = $(HANDOFF_SDC)
handoff_sdc_shift = $(if $(filter sae_fast,$(LEVEL)),$(FAST_SDC_DIR)/shift.sdc,$(SHIFT_SDC_FILE))

# LEVEL LIBRARIES AND EXTRACTION
# Every level but the base is timed and extracted with the updated kit.
ifneq ($(filter $(LEVEL),sae_eco sae_lp sae_fast sae_compact sae_metal),)
HANDOFF_LIBS_SS = $(KIT_LIB_FILES)
HANDOFF_LIBS_TT = $(KIT_TYPICAL_LIB_FILES)
HANDOFF_LIBS_FF = $(KIT_FAST_LIB_FILES)
HANDOFF_RULES = $(KIT_RCX_RULES)
HANDOFF_SET_RC = $(KIT_SET_RC)
HANDOFF_CHANGES = $(if $(filter sae_fast sae_compact,$(LEVEL)),,$(HANDOFF_BUILD)/$(if $(filter sae_metal,$(LEVEL)),change_list,eco_changes).txt)
else
HANDOFF_LIBS_SS = $(LIB_FILES)
HANDOFF_LIBS_TT = $(call lib_files,TT)
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SET_RC = $(PLATFORM_DIR)/setRC.tcl
HANDOFF_CHANGES =
endif

# The area derivative hands over its spare list for later metal-only ECOs, and the metal-only ECO the spares
# that it left and the GDS layers that it changed.
HANDOFF_SPARES = $(if $(filter sae_compact sae_metal,$(LEVEL)),$(HANDOFF_BUILD)/spares.txt)
HANDOFF_MASKS = $(if $(filter sae_metal,$(LEVEL)),build/checks-metal/mask_changes.txt)

HANDOFF_INPUTS = $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.gds $(HANDOFF_RULES) $(HANDOFF_SET_RC) $(HANDOFF_CHANGES) $(HANDOFF_SPARES) $(HANDOFF_MASKS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))

handoff_env = LEVEL=$(LEVEL) BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" SDC_FILE=$(HANDOFF_SDC)
handoff_run = echo "handoff $(LEVEL): $(3)"; $(handoff_env) $(2) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

.PHONY: handoff handoff-level check-handoff check-handoff-level check-handoff-negative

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
	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	@$(call handoff_run,$(FLOW_DIR)/handoff.tcl,HANDOFF_LIB_FILES="$(HANDOFF_LIBS_SS)" HANDOFF_RULES=$(HANDOFF_RULES) \
		HANDOFF_SET_RC=$(HANDOFF_SET_RC),views)
	sed '/set_driving_cell/d' $(HANDOFF_SDC) > $(HANDOFF_VIEW_SDC)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(FLOW_DIR)/handoff_liberty.tcl,CORNER=$(corner) \
		HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(corner))" HANDOFF_VIEW_SDC=$(HANDOFF_VIEW_SDC) \
		HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib,liberty_$(corner));)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(FLOW_DIR)/handoff_sdc.tcl,MODE=$(mode) \
		HANDOFF_MODE_SDC=$(handoff_sdc_$(mode)) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_SS)",sdc_$(mode));)
	$(if $(HANDOFF_CHANGES),cp $(HANDOFF_CHANGES) $(HANDOFF_DIR)/$(LEVEL)_changes.txt)
	$(if $(HANDOFF_SPARES),cp $(HANDOFF_SPARES) $(HANDOFF_DIR)/$(LEVEL)_spares.txt)
	$(if $(HANDOFF_MASKS),cp $(HANDOFF_MASKS) $(HANDOFF_DIR)/$(LEVEL)_masks.txt)
	@grep "^handoff:" $(HANDOFF_LOGS)/views.log
	@ls $(HANDOFF_DIR)

# READ-BACK CHECK
# Each corner is read twice, once from the routed database with its SPEF and once from the views at a small
# top, each in a session of its own, and the port figures of the two are compared.
check-handoff: $(addprefix check-handoff-,$(HANDOFF_LEVELS))

check-handoff-%:
	$(MAKE) --no-print-directory check-handoff-level LEVEL=$*

handoff_check = $(call handoff_run,scripts/check_handoff.tcl,SIDE=$(1) CORNER=$(2) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(2))" $(3),check_$(1)_$(2))

check-handoff-level: | $(HANDOFF_DIR)/check $(HANDOFF_LOGS)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,block,$(corner)); \
		$(call handoff_check,view,$(corner));)
	@grep -h "^mean arrival" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/check_block_$(corner).log)
	@$(handoff_env) SIDE=compare tclsh scripts/check_handoff.tcl | tee $(HANDOFF_LOGS)/check_compare.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(if $(filter sae_metal,$(LEVEL)),@$(MAKE) --no-print-directory check-handoff-metal)

# THE METAL-ONLY ECO AGAINST THE AREA DERIVATIVE
# The abstract must equal the area derivative's byte for byte, and the clock arrivals and port figures
# must stay within 1 ps of it, apart from the register port, whose read data now passes through the change.
# Both levels' hand-off and read-back come first. Compared with the speed grade, whose outline and tree
# differ, the same check must fail.
HANDOFF_AGAINST = HANDOFF_AGAINST=build/handoff/sae_compact HANDOFF_AGAINST_TOLERANCE=1.0 HANDOFF_AGAINST_EXCEPT=csr

.PHONY: check-handoff-metal check-handoff-metal-negative

check-handoff-metal:
	cmp build/handoff/sae_compact/sae_compact.lef build/handoff/sae_metal/sae_metal.lef
	@echo "PASS handoff sae_metal: the abstract equals sae_compact's byte for byte"
	@LEVEL=sae_metal HANDOFF_DIR=build/handoff/sae_metal HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_AGAINST) SIDE=against \
		tclsh scripts/check_handoff.tcl | tee build/handoff/sae_metal/logs/check_against.log; test $${PIPESTATUS[0]} -eq 0

check-handoff-metal-negative:
	! cmp -s build/handoff/sae_fast/sae_fast.lef build/handoff/sae_metal/sae_metal.lef
	@LEVEL=sae_metal HANDOFF_DIR=build/handoff/sae_metal HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_AGAINST) \
		HANDOFF_AGAINST=build/handoff/sae_fast SIDE=against tclsh scripts/check_handoff.tcl \
		> build/handoff/sae_metal/logs/check_against_negative.log 2>&1; status=$$?; \
		grep FAIL build/handoff/sae_metal/logs/check_against_negative.log; \
		test $$status -ne 0 && grep -q "^FAIL handoff sae_metal: [0-9]* figures differ from sae_fast's by more than 1.0 ps" \
		build/handoff/sae_metal/logs/check_against_negative.log

# Two bad views must each fail: a fast Liberty written with the slow corner loaded beside it, and the
# abstract as the layout tool first writes it, with supply pins on M9 only.
HANDOFF_NEGATIVE = HANDOFF_CHECK_DIR=$(HANDOFF_DIR)/check/negative
HANDOFF_MIXED_LIBERTY = $(HANDOFF_DIR)/check/negative/mixed_FF.lib

check-handoff-negative: | $(HANDOFF_DIR)/check $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/check/negative
	@$(call handoff_run,tests/cases/make_mixed_corner_liberty.tcl,SLOW_LIB_FILES="$(HANDOFF_LIBS_SS)" \
		HANDOFF_LIB_FILES="$(HANDOFF_LIBS_FF)" HANDOFF_VIEW_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_LIBERTY=$(HANDOFF_MIXED_LIBERTY),negative_liberty)
	@$(call handoff_check,block,FF,$(HANDOFF_NEGATIVE))
	@$(call handoff_check,view,FF,$(HANDOFF_NEGATIVE) HANDOFF_LIBERTY=$(HANDOFF_MIXED_LIBERTY))
	@$(handoff_env) $(HANDOFF_NEGATIVE) HANDOFF_CORNERS=FF SIDE=compare tclsh scripts/check_handoff.tcl \
		> $(HANDOFF_LOGS)/check_negative.log 2>&1; status=$$?; grep FAIL $(HANDOFF_LOGS)/check_negative.log; \
		test $$status -ne 0 && grep -q "^FAIL handoff $(LEVEL): 1 figures .* differ from the block" $(HANDOFF_LOGS)/check_negative.log
	@$(handoff_env) $(HANDOFF_NEGATIVE) SIDE=view CORNER=FF HANDOFF_LIB_FILES="$(HANDOFF_LIBS_FF)" \
		HANDOFF_ABSTRACT=$(HANDOFF_DIR)/abstract.draft.lef $(PNR_RUN) scripts/check_handoff.tcl \
		> $(HANDOFF_LOGS)/check_negative_abstract.log 2>&1; status=$$?; grep FAIL $(HANDOFF_LOGS)/check_negative_abstract.log; \
		test $$status -ne 0 && grep -q "^FAIL handoff $(LEVEL): supply pin VDD of the abstract lies on M9," $(HANDOFF_LOGS)/check_negative_abstract.log
