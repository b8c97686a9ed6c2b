SHELL := /bin/bash

include flow/flow.mk
include flow/eco.mk
include flow/lp.mk
include flow/fast.mk
include flow/compact.mk
include flow/metal.mk
include flow/metal_layout.mk
include flow/metal_checks.mk
include scripts/checks.mk
include flow/handoff.mk
include tests/assertions.mk
include tests/metal_bench.mk

SIGNOFF_CONFIG = signoff/sae.toml
SIGNOFF_ECO_CONFIG = signoff/sae_eco.toml
SIGNOFF_LP_CONFIG = signoff/sae_lp.toml
SIGNOFF_CORES ?= 8

.PHONY: test bench bench-long sram-test function early early-eco early-lp early-fast early-compact equivalence flow-ci signoff
.PHONY: signoff-layouts signoff-sae signoff-sae_eco signoff-sae_lp signoff-sae_fast signoff-sae_compact signoff-sae_metal cases

# FUNCTION
bench:
	tests/run_bench.sh

bench-long:
	tests/run_bench.sh --long

sram-test:
	tests/run_sram_rewrite.sh

cases:
	python3 tests/gen_cases.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# FLOW THROUGH GLOBAL PLACEMENT AND CHAIN STITCHING
flow-ci: check-global

early: $(BUILD_DIR)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early

# The ECO level's constraints on the stitched placement with the ECO's cell replacement
early-eco: $(ECO_DIR)/stitch.def
	signoff run $(SIGNOFF_ECO_CONFIG) --early $(ECO_DIR)/stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early-eco

# The macro clock-gating level's constraints on that placement with the gates inserted beside the macros
early-lp: $(LP_DIR)/stitch.def $(LP_DESIGN)
	signoff run $(SIGNOFF_LP_CONFIG) --early $(LP_DIR)/stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early-lp

# The speed grade's constraints on its own stitched placement
early-fast: $(FAST_DESIGN)
	$(MAKE) --no-print-directory fast-stitch
	signoff run $(FAST_CONFIG) --early $(FAST_DIR)/stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early-fast

# The area derivative's constraints and taps on its own stitched placement, spare cells in
early-compact: $(LP_DESIGN)
	$(MAKE) --no-print-directory compact-stitch compact-power-sources
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early-compact

equivalence: $(BUILD_DIR)/stitch.odb
	$(EQUIVALENCE_RUN)

# CONTINUOUS INTEGRATION
# Two lanes side by side on the 15 cores: the function checks with 7 sign-off threads, and the layout
# steps with the flow's 8 threads and 6 for sign-off's early runs, which never meet the flow's stages in
# time. Each step runs even where an earlier one failed, and the count of both closes the run.
TEST_FUNCTION_LANE = SIGNOFF_CORES=7 sram-test function bench-assertions bench-assertions-negative \
	metal-bench metal-bench-negative metal-assertions
TEST_LAYOUT_LANE = SIGNOFF_CORES=6 flow-ci equivalence early early-eco early-lp early-fast early-compact check-floorplan

test:
	tests/run_lanes.sh "$(TEST_FUNCTION_LANE)" "$(TEST_LAYOUT_LANE)"

# README PICTURE
# The routed layout of the area derivative, reduced to 64 colours for the README.
doc/layout.png: compact-picture
	convert $(COMPACT_DIR)/final.png -colors 64 -strip $@

# SIGN-OFF
# The six levels: the base closure, the kit-update ECO on its routed database, the macro clock-gating ECO
# on the kit-update ECO's, the 1.2 GHz speed grade, the area derivative and the metal-only ECO on the area
# derivative's routed database. Every layout is built first, one after the other, so that the lanes then
# find every stage made. Three lanes run side by side, and each runs its levels' own checks and sign-off in
# turn; the sign-off command runs even where an own check failed. Release 1.3 measured a level's own checks
# and sign-off at 90 minutes with six threads (147 minutes for the area derivative with three), and three
# sign-off runs side by side used at most 32 GB of the 47. So each lane takes two levels at five threads:
# all 15 cores, with the area derivative and its metal-only ECO in the same lane, because the ECO's own
# checks read the area derivative's layout.
SIGNOFF_LANES = "SIGNOFF_CORES=5 signoff-sae signoff-sae_eco" \
	"SIGNOFF_CORES=5 signoff-sae_fast signoff-sae_lp" \
	"SIGNOFF_CORES=5 signoff-sae_compact signoff-sae_metal"

signoff:
	$(MAKE) --no-print-directory signoff-layouts
	TEST_LOGS=build/signoff-lanes tests/run_lanes.sh $(SIGNOFF_LANES)

signoff-layouts: gds eco-gds lp-gds lp-rtl lp-synth fast-gds fast-design compact-gds compact-power-sources \
	metal-rtl metal-synth metal-gds

signoff-sae: gds
	status=0; $(MAKE) -j1 checks check-negative || status=1; \
		signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_eco: eco-gds
	status=0; $(MAKE) -j1 eco-checks || status=1; \
		signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_lp: lp-gds lp-rtl lp-synth
	status=0; $(MAKE) -j1 lp-checks || status=1; \
		signoff run $(SIGNOFF_LP_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_fast: fast-gds fast-design
	status=0; $(MAKE) -j1 fast-checks || status=1; \
		signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_compact: compact-gds lp-rtl
	status=0; $(MAKE) -j1 compact-checks || status=1; \
		signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_metal: metal-gds metal-rtl metal-synth
	status=0; $(MAKE) -j1 metal-checks || status=1; \
		signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status
