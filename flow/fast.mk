# LEVEL sae_fast: THE 1.2 GHZ SPEED GRADE
# A new implementation of the macro clock-gating level's RTL (the frozen RTL with eco/sae_lp.patch) at a
# core period of 833 ps, under the updated kit from synthesis on: synthesis reads the updated Liberty, the
# layout the updated layer RC, and the final extraction the updated rules. The stages are the base flow's,
# run by a second make in this level's folder with these settings; outline, pins, macro places, bumps and
# power grid come from the same scripts and settings as the released levels'.
FAST_DIR = build/sae_fast
FAST_SDC_DIR = constraints/fast
FAST_CONFIG = signoff/sae_fast.toml
FAST_THREADS = $(FLOW_THREADS)
# The stages time test mode as well, so that repair sees the slew of the nets that test_mode drives, which the
# functional case analysis hides: with it held low, an INVx1 on test_mode drove four inverters at 335 ps
# against the cells' 320 ps at SS.
FAST_SETTINGS = LEVEL=sae_fast BUILD_DIR=$(FAST_DIR) RTL_FILES="$(LP_RTL_FILES)" FLOW_THREADS=$(FAST_THREADS) \
	LIB_FILES="$(KIT_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" \
	SET_RC_FILE=$(KIT_SET_RC) RCX_RULES_FILE=$(KIT_RCX_RULES) FLOW_TEST_MODE_FREE=1 \
	SDC_FILE=$(FAST_SDC_DIR)/func.sdc SHIFT_SDC_FILE=$(FAST_SDC_DIR)/shift.sdc
FAST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SETTINGS)

FAST_STAGES = synth floorplan pdn scan place-global stitch place cts route finish gds picture

.PHONY: $(addprefix fast-,$(FAST_STAGES)) fast fast-run-script

# Each stage target of the base flow, in this level's folder: make fast-place, fast-route, fast-gds ...
$(addprefix fast-,$(FAST_STAGES)): fast-%: $(LP_DESIGN) kit
	@$(FAST_MAKE) $*

fast: fast-gds

# A script of one's own in this level's settings: make fast-run-script SCRIPT=FILE
fast-run-script: $(LP_DESIGN) kit
	@$(FAST_MAKE) run-script SCRIPT=$(SCRIPT)

# DESIGN FILE
# sae_lp's design file (the patched RTL, design.json's bench) with core_clk at the speed grade's period
FAST_PERIOD_NS = 0.833
FAST_DESIGN = $(FAST_DIR)/design.json

$(FAST_DIR)/design.sha: FORCE
	@mkdir -p $(FAST_DIR)
	@$(STAMP) $@ $(LP_DESIGN) flow/fast_design.py $(FAST_SDC_DIR)/func.sdc -- $(FAST_PERIOD_NS)

$(FAST_DESIGN): $(FAST_DIR)/design.sha $(LP_DESIGN)
	python3 flow/fast_design.py $(LP_DESIGN) $(FAST_PERIOD_NS) $(FAST_SDC_DIR)/func.sdc $@

.PHONY: fast-design
fast-design: $(FAST_DESIGN)

# GAP OF AN ECO
# sae_lp's routed layout read at this level's period: how far an ECO would have had to go
.PHONY: fast-period-gap
fast-period-gap: $(LP_DIR)/final.odb
	@$(FAST_MAKE) FLOW_THREADS=4 run-script SCRIPT=flow/period_gap.tcl GAP_DIR=$(LP_DIR) GAP_MARGIN_PS=76 > $(FAST_DIR)/logs/period_gap.log 2>&1 || \
		{ tail -20 $(FAST_DIR)/logs/period_gap.log; exit 1; }
	@head -4 $(FAST_DIR)/period_gap.txt

include flow/fast_checks.mk
