METAL_DESIGN ?= build/sae_metal/design.json
METAL_BENCH_BUILD ?= build/bench-metal
METAL_HANDSHAKE_BUILD ?= build/handshake-metal
METAL_EDGE_RUN = +test=edge

.PHONY: metal-bench metal-bench-negative metal-assertions

# MAIN BENCH AT REVISION 1
# The twelve main runs on the patched RTL with the level's design file, then the edge test, which sign-off
# runs as an extra bench of the same top
metal-bench: metal-rtl
	BENCH_BUILD=$(METAL_BENCH_BUILD)/main tests/run_bench.sh --design $(METAL_DESIGN) --extra "$(METAL_EDGE_RUN)"

# NEGATIVE RUNS
# Each run must fail, and its log must hold the error that the bad input is meant to cause. The register
# test at revision 1 runs on the released RTL, and the edge test on the patched RTL with one of the
# patches below applied on top.
metal_negative = BENCH_BUILD=$(METAL_BENCH_BUILD)/$(1) tests/run_bench.sh $(2) > $(METAL_BENCH_BUILD)/negative-$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(METAL_BENCH_BUILD)/negative-$(1).log; \
	[ $$status -eq 1 ] && grep -q -E '$(4)' $(METAL_BENCH_BUILD)/$(1)/logs/sae_tb.test=$(3).log \
	|| { echo "negative run $(1) did not fail as expected (status $$status)"; false; }

metal_edge_negative = $(call metal_negative,$(1),--design $(METAL_DESIGN) --patch tests/cases/$(1).patch \
	--only $(METAL_EDGE_RUN) --extra "$(METAL_EDGE_RUN)",edge,$(2))

metal-bench-negative: metal-rtl
	@mkdir -p $(METAL_BENCH_BUILD)
	@$(call metal_negative,released,--define SAE_REVISION=1 --only +test=registers,registers,^ERROR register 0x000 \(CAPABILITY.*\): expected 5ae03010. read 5ae01010)
	@grep -q '^ERROR register 0x00a (CONTROL all ones): expected 00000001, read 00000000' \
		$(METAL_BENCH_BUILD)/released/logs/sae_tb.test=registers.log
	@$(call metal_edge_negative,metal_edge_term_removed,^ERROR map beat [0-9]+ \(frame 0. sector [0-9]+\))
	@$(call metal_edge_negative,metal_edge_tag_zero,^ERROR map beat [0-9]+ \(frame 1. sector [0-9]+\))
	@$(call metal_edge_negative,metal_control_snapshot_lens_a,^ERROR map beat [0-9]+ \(frame 2. sector [0-9]+\))
	@$(call metal_edge_negative,metal_control_no_transfer,^ERROR map beat [0-9]+ \(frame 0. sector [0-9]+\))
	@$(call metal_edge_negative,metal_control_kept_by_reset,^ERROR register 0x00a \(first request after the register reset\): expected 00000000. read 00000001)
	@$(call metal_edge_negative,metal_control_not_reloaded,^ERROR map beat [0-9]+ \(frame 5. sector [0-9]+\))

# ASSERTION BENCH
# The register block that the snapshot rules watch is patched at this level, so the rules and their
# negative runs are repeated on the patched RTL
metal_handshake_negative = HANDSHAKE_BUILD=$(METAL_HANDSHAKE_BUILD) tests/run_handshake.sh --design $(METAL_DESIGN) \
	--patch tests/cases/$(1).patch > $(METAL_HANDSHAKE_BUILD)/negative-$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(METAL_HANDSHAKE_BUILD)/negative-$(1).log; \
	[ $$status -ne 0 ] && grep -q '^FAIL handshake $(1): $(2)' $(METAL_HANDSHAKE_BUILD)/negative-$(1).log

metal-assertions: metal-rtl
	HANDSHAKE_BUILD=$(METAL_HANDSHAKE_BUILD) tests/run_handshake.sh --design $(METAL_DESIGN)
	@$(call metal_handshake_negative,prefetch_done_stuck,handshake rule broken) && \
		grep -q 'PREFETCH strip read at .* while the fetched column waited' $(METAL_HANDSHAKE_BUILD)/prefetch_done_stuck/handshake.log
	@$(call metal_handshake_negative,snapshot_condition_stuck,handshake rule broken) && \
		grep -q 'SNAPSHOT copy at .* requests and only .* answers' $(METAL_HANDSHAKE_BUILD)/snapshot_condition_stuck/handshake.log && \
		grep -q 'SNAPSHOT copy at .* took core words that changed' $(METAL_HANDSHAKE_BUILD)/snapshot_condition_stuck/handshake.log
	@$(call metal_handshake_negative,frames_frozen,the run ended .* no BENCH PASS) && \
		grep -q '^ERROR FRAMES 0 while frames complete' $(METAL_HANDSHAKE_BUILD)/frames_frozen/handshake.log
