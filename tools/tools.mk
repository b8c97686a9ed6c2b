SYNTH = gatesyn
PNR = laypnr
SYNTH_SCRIPT = tools/synth.tcl

include tools/sim.mk
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit
SYNTH_TOOL_SETTINGS = $(SYNTH) $(SYNTH_EFFORT)

SYNTH_UNITS_RUN = SYNTH_BY_UNIT=1 SYNTH_OUT=$(BUILD_DIR)/synth_units $(SYNTH_RUN)

EQCHECK_WALL = 900
EQUIVALENCE_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BUILD_DIR)/equivalence.v && \
	EQCHECK_WALL=$(EQCHECK_WALL) tools/eqcheck.sh $(BUILD_DIR) $(BUILD_DIR)/equivalence.v

CTS_TOOL_ARGS = -max_skew 25

HOOK_PLACE = tools/layout_hook.tcl
HOOK_CTS = tools/layout_hook.tcl
HOOK_ROUTE = tools/layout_hook.tcl

export SYNTH_THREADS = $(FLOW_THREADS)
export SYNTH_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export SYNTH_LIBS = $(LIB_FILES) $(MACRO_LIB_FILES)
export SYNTH_DONT_USE SYNTH_TIE_LOW SYNTH_TIE_HIGH SYNTH_RESETS SYNTH_EFFORT
export SYNTH_PARAMETERS = $(RTL_PARAMETERS)
export SYNTH_TOP = $(DESIGN)
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_SDC_DIR = /opt/signoff
export SYNTH_OUT = $(SYNTH_DIR)
export SYNTH_BY_UNIT = 0
export HOOK_PLACE HOOK_CTS HOOK_ROUTE CTS_TOOL_ARGS

# The ECO's routed netlist against the RTL, with the updated kit's cells and the base synthesis's hints
ECO_EQUIVALENCE_RUN = rm -rf $(ECO_DIR)/synth/stages && cp -r $(SYNTH_DIR)/stages $(ECO_DIR)/synth/stages && \
	SYNTH_LIBS="$(abspath $(KIT_LIB_FILES)) $(MACRO_LIB_FILES)" EQCHECK_WALL=$(EQCHECK_WALL) tools/eqcheck.sh $(ECO_DIR) $(ECO_DIR)/equivalence.v

# The macro clock-gating level's routed netlist against the patched RTL. Its hints are the stages of a
# synthesis of the patched RTL with the base synthesis's script and settings, made in
# $(LP_HINTS_DIR) and moved to synth/stages. The base synthesis's own stages do not fit this RTL: they
# clock the macros from core_clk, and the new gates shift their net numbers. With them the search left
# the macros' clock pins undecided and ended INCONCLUSIVE at the 900 s wall; with no hints at all it
# also ended INCONCLUSIVE, after 606 s.
LP_HINTS_DIR = $(LP_DIR)/equivalence/hints
LP_EQUIVALENCE_RUN = rm -rf $(LP_DIR)/synth/stages $(LP_HINTS_DIR) && mkdir -p $(LP_HINTS_DIR) && \
	{ SYNTH_RTL="$(LP_RTL_FILES)" SYNTH_OUT=$(LP_HINTS_DIR) $(SYNTH_RUN) > $(LP_HINTS_DIR)/synth.log 2>&1 || \
		{ tail -20 $(LP_HINTS_DIR)/synth.log; exit 1; }; } && \
	mv $(LP_HINTS_DIR)/stages $(LP_DIR)/synth/stages && \
	SYNTH_RTL="$(LP_RTL_FILES)" SYNTH_LIBS="$(abspath $(KIT_LIB_FILES)) $(MACRO_LIB_FILES)" EQCHECK_WALL=$(EQCHECK_WALL) \
	tools/eqcheck.sh $(LP_DIR) $(LP_DIR)/equivalence.v

# The speed grade's routed netlist against the patched RTL. Its own synthesis read that RTL with the updated
# kit, so its stages in $(FAST_DIR)/synth/stages serve as hints as they are. The verdict, compare points and
# wall time are taken from the report for the run record.
FAST_EQUIVALENCE_ENV = SYNTH_RTL="$(LP_RTL_FILES)" SYNTH_LIBS="$(abspath $(KIT_LIB_FILES)) $(MACRO_LIB_FILES)" \
	SYNTH_THREADS=$(CHECK_THREADS) EQCHECK_THREADS=$(CHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL)
eqcheck_verdict = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	print("NOTE equivalence %s: %s, %d compare points, %.1f s" % (sys.argv[2], report["verdict"], \
	report["comparison"]["compare_points_compared"], report["resources"]["wall_s"]))' $(1)/equivalence/report.json '$(2)'
FAST_EQUIVALENCE_RUN = rm -rf $(FAST_DIR)/equivalence && \
	{ $(FAST_EQUIVALENCE_ENV) tools/eqcheck.sh $(FAST_DIR) $(FAST_DIR)/equivalence.v; status=$$?; \
	$(call eqcheck_verdict,$(FAST_DIR),sae_fast) || echo "FAIL equivalence sae_fast: no report"; exit $$status; }

# The same proof on a bad copy of that netlist, in a folder of its own with a copy of the hints. Only a
# NOT-EQUIVALENT verdict (exit 1) passes, because an exit of 2 gives no answer.
FAST_EQUIVALENCE_NEGATIVE_RUN = rm -rf $(FAST_EQUIVALENCE_NEGATIVE_DIR) && mkdir -p $(FAST_EQUIVALENCE_NEGATIVE_DIR)/synth && \
	cp -r $(FAST_DIR)/synth/stages $(FAST_EQUIVALENCE_NEGATIVE_DIR)/synth/stages && \
	{ $(FAST_EQUIVALENCE_ENV) tools/eqcheck.sh $(FAST_EQUIVALENCE_NEGATIVE_DIR) $(FAST_EQUIVALENCE_BAD_NETLIST) \
		> $(FAST_EQUIVALENCE_NEGATIVE_DIR)/eqcheck.out 2>&1; status=$$?; \
	$(call eqcheck_verdict,$(FAST_EQUIVALENCE_NEGATIVE_DIR),bad netlist); \
	[ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(FAST_EQUIVALENCE_NEGATIVE_DIR)/equivalence/report.json; }

# The area derivative's routed netlist against the patched RTL, with its own synthesis's stages as hints.
# The proof runs in a folder of the level's checks, on a copy of those stages, so that the layout's folder
# is only read.
COMPACT_EQUIVALENCE_RUN = rm -rf $(COMPACT_EQUIVALENCE_DIR) && mkdir -p $(COMPACT_EQUIVALENCE_DIR)/synth && \
	cp -r $(COMPACT_DIR)/synth/stages $(COMPACT_EQUIVALENCE_DIR)/synth/stages && \
	{ $(FAST_EQUIVALENCE_ENV) tools/eqcheck.sh $(COMPACT_EQUIVALENCE_DIR) $(COMPACT_EQUIVALENCE_NETLIST); status=$$?; \
	$(call eqcheck_verdict,$(COMPACT_EQUIVALENCE_DIR),sae_compact) || echo "FAIL equivalence sae_compact: no report"; exit $$status; }

# The same proof on a bad copy of that netlist. Only a NOT-EQUIVALENT verdict (exit 1) passes.
COMPACT_EQUIVALENCE_NEGATIVE_RUN = rm -rf $(COMPACT_EQUIVALENCE_NEGATIVE_DIR) && mkdir -p $(COMPACT_EQUIVALENCE_NEGATIVE_DIR)/synth && \
	cp -r $(COMPACT_DIR)/synth/stages $(COMPACT_EQUIVALENCE_NEGATIVE_DIR)/synth/stages && \
	{ $(FAST_EQUIVALENCE_ENV) tools/eqcheck.sh $(COMPACT_EQUIVALENCE_NEGATIVE_DIR) $(COMPACT_EQUIVALENCE_BAD_NETLIST) \
		> $(COMPACT_EQUIVALENCE_NEGATIVE_DIR)/eqcheck.out 2>&1; status=$$?; \
	$(call eqcheck_verdict,$(COMPACT_EQUIVALENCE_NEGATIVE_DIR),bad netlist); \
	[ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(COMPACT_EQUIVALENCE_NEGATIVE_DIR)/equivalence/report.json; }

# The metal-only ECO's routed netlist against the RTL with both patches. Its hints are the stages of that
# RTL's own synthesis (make metal-synth), copied into the level's checks folder, and the reference reads
# the patched copy in build/sae_metal/rtl.
METAL_EQUIVALENCE_ENV = SYNTH_RTL="$(METAL_RTL_FILES)" SYNTH_LIBS="$(abspath $(KIT_LIB_FILES)) $(MACRO_LIB_FILES)" \
	SYNTH_THREADS=$(CHECK_THREADS) EQCHECK_THREADS=$(CHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL)
METAL_EQUIVALENCE_RUN = rm -rf $(METAL_EQUIVALENCE_DIR) && mkdir -p $(METAL_EQUIVALENCE_DIR)/synth && \
	cp -r $(METAL_HINTS) $(METAL_EQUIVALENCE_DIR)/synth/stages && \
	{ $(METAL_EQUIVALENCE_ENV) tools/eqcheck.sh $(METAL_EQUIVALENCE_DIR) $(METAL_EQUIVALENCE_NETLIST); status=$$?; \
	$(call eqcheck_verdict,$(METAL_EQUIVALENCE_DIR),sae_metal) || echo "FAIL equivalence sae_metal: no report"; exit $$status; }

# The same proof on a bad copy of that netlist. Only a NOT-EQUIVALENT verdict (exit 1) passes.
METAL_EQUIVALENCE_NEGATIVE_RUN = rm -rf $(METAL_EQUIVALENCE_NEGATIVE_DIR) && mkdir -p $(METAL_EQUIVALENCE_NEGATIVE_DIR)/synth && \
	cp -r $(METAL_HINTS) $(METAL_EQUIVALENCE_NEGATIVE_DIR)/synth/stages && \
	{ $(METAL_EQUIVALENCE_ENV) tools/eqcheck.sh $(METAL_EQUIVALENCE_NEGATIVE_DIR) $(METAL_EQUIVALENCE_BAD_NETLIST) \
		> $(METAL_EQUIVALENCE_NEGATIVE_DIR)/eqcheck.out 2>&1; status=$$?; \
	$(call eqcheck_verdict,$(METAL_EQUIVALENCE_NEGATIVE_DIR),bad netlist); \
	[ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(METAL_EQUIVALENCE_NEGATIVE_DIR)/equivalence/report.json; }
