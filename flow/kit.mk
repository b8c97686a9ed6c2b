# KIT UPDATE
kit_default_goal := $(.DEFAULT_GOAL)
KIT_DIR = build/kit
KIT_SCRIPT = $(FLOW_DIR)/kit.tcl
KIT_CORNERS = SS TT FF
KIT_WITHDRAWN_CELLS = FAx1 HAxp5 MAJIxp5 MAJx2 MAJx3 XOR2xp5 XNOR2xp5
# Vt whose flip-flops are withdrawn. Its latches and clock gates stay.
KIT_WITHDRAWN_FLOP_TAGS = SL
KIT_CAP_FACTORS = M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06
# The set_wire_rc values average over all layers. They take the larger factor, because signal and clock nets
# alike have about two thirds of their wire on M2 to M4.
KIT_WIRE_CAP_FACTOR = 1.10

kit_lib_files = $(addprefix $(KIT_DIR)/lib/,$(notdir $(patsubst %.gz,%,$(call lib_files,$(1)))))
KIT_SOURCE_LIB_FILES = $(foreach corner,$(KIT_CORNERS),$(call lib_files,$(corner)))
KIT_SOURCE_SET_RC = $(PLATFORM_DIR)/setRC.tcl
KIT_SOURCE_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

KIT_LIB_FILES = $(call kit_lib_files,SS)
KIT_TYPICAL_LIB_FILES = $(call kit_lib_files,TT)
KIT_FAST_LIB_FILES = $(call kit_lib_files,FF)
KIT_SET_RC = $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES = $(KIT_DIR)/rcx_patterns.rules
KIT_WITHDRAWN = $(KIT_DIR)/withdrawn.txt

.PHONY: kit

kit: $(KIT_WITHDRAWN)

$(KIT_DIR)/inputs.sha: FORCE
	@mkdir -p $(KIT_DIR)
	@$(STAMP) $@ $(KIT_SCRIPT) $(KIT_SOURCE_LIB_FILES) $(KIT_SOURCE_SET_RC) $(KIT_SOURCE_RCX_RULES) -- \
		$(KIT_CORNERS) / $(VT_TAGS) / $(KIT_WITHDRAWN_CELLS) / $(KIT_WITHDRAWN_FLOP_TAGS) / $(KIT_CAP_FACTORS) / $(KIT_WIRE_CAP_FACTOR)

$(KIT_LIB_FILES) $(KIT_TYPICAL_LIB_FILES) $(KIT_FAST_LIB_FILES) $(KIT_SET_RC) $(KIT_RCX_RULES) $(KIT_WITHDRAWN) &: $(KIT_DIR)/inputs.sha
	@echo "kit: $(KIT_DIR)"
	@KIT_DIR=$(KIT_DIR) KIT_CORNERS="$(KIT_CORNERS)" KIT_VT_TAGS="$(VT_TAGS)" \
		KIT_WITHDRAWN_CELLS="$(KIT_WITHDRAWN_CELLS)" KIT_WITHDRAWN_FLOP_TAGS="$(KIT_WITHDRAWN_FLOP_TAGS)" \
		KIT_CAP_FACTORS="$(KIT_CAP_FACTORS)" KIT_WIRE_CAP_FACTOR=$(KIT_WIRE_CAP_FACTOR) \
		KIT_SOURCE_LIB_FILES="$(KIT_SOURCE_LIB_FILES)" KIT_SOURCE_SET_RC=$(KIT_SOURCE_SET_RC) \
		KIT_SOURCE_RCX_RULES=$(KIT_SOURCE_RCX_RULES) tclsh $(KIT_SCRIPT) > $(KIT_DIR)/kit.log 2>&1 \
		|| { tail -20 $(KIT_DIR)/kit.log; exit 1; }
	@tail -1 $(KIT_DIR)/kit.log

# An included file's first rule would become the default goal, so the goal is handed back to the flow's.
ifeq ($(kit_default_goal),)
.DEFAULT_GOAL :=
endif
