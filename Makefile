SHELL := /bin/bash

include flow/flow.mk
include flow/eco.mk
include flow/lp.mk
include flow/fast.mk
include scripts/checks.mk
include flow/handoff.mk
include tests/assertions.mk

SIGNOFF_CONFIG = signoff/sae.toml
SIGNOFF_ECO_CONFIG = signoff/sae_eco.toml
SIGNOFF_LP_CONFIG = signoff/sae_lp.toml
SIGNOFF_CORES ?= 8

.PHONY: test bench bench-long sram-test function early early-eco early-lp equivalence flow-ci signoff signoff-sae signoff-sae_eco signoff-sae_lp cases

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

equivalence: $(BUILD_DIR)/stitch.odb
	$(EQUIVALENCE_RUN)

# CONTINUOUS INTEGRATION
TEST_STEPS = sram-test function bench-assertions bench-assertions-negative flow-ci equivalence early early-eco early-lp check-floorplan

# Each step runs even where an earlier one failed, and the count of both closes the run.
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# README PICTURE
# The routed layout of the macro clock-gating level, the one handed over in release 1.1, reduced to 64 colours
# for the README.
doc/layout.png: $(LP_DIR)/final.png
	convert $< -colors 64 -strip $@

# SIGN-OFF
# The three levels: the base closure, the kit-update ECO on its routed database, and the macro
# clock-gating ECO on the kit-update ECO's. The own checks run first, and the sign-off command runs even
# where one of them fails.
signoff:
	status=0; $(MAKE) --no-print-directory signoff-sae || status=1; \
		$(MAKE) --no-print-directory signoff-sae_eco || status=1; \
		$(MAKE) --no-print-directory signoff-sae_lp || status=1; exit $$status

signoff-sae: gds
	status=0; $(MAKE) -j1 checks check-negative || status=1; \
		signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_eco: eco-gds
	status=0; $(MAKE) -j1 eco-checks || status=1; \
		signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

signoff-sae_lp: lp-gds lp-rtl lp-synth
	status=0; $(MAKE) -j1 lp-checks || status=1; \
		signoff run $(SIGNOFF_LP_CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status
