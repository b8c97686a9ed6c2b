METAL_DESIGN ?= build/sae_metal/design.json
METAL_BENCH_BUILD ?= build/bench-metal
METAL_HANDSHAKE_BUILD ?= build/handshake-metal
METAL_LONG_BUILD ?= build/bench-metal-long
METAL_EDGE_RUN = +test=edge
METAL_LONG_RUNS = +test=long +test=change +test=crossing

.PHONY: metal-bench metal-bench-negative metal-bench-long metal-bench-long-negative metal-assertions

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

# LONG BENCH AT REVISION 1
# One call a run, so that the twelve main runs of metal-bench are not repeated. At revision 1 the crossing
# run also writes CONTROL, in one transfer with SWEEPS.
metal-bench-long: metal-rtl
	status=0; for run in $(METAL_LONG_RUNS); do \
		BENCH_BUILD=$(METAL_LONG_BUILD)/main tests/run_bench.sh --design $(METAL_DESIGN) --long --only $$run || status=1; \
	done; exit $$status

# Each patch on the patched RTL must make the crossing run fail with a frame that took a mix. The held copy's
# patch is a listed miss: it changes the ports only where a transfer reaches the core more than three reg_clk
# cycles after it was sent, which needs a core_clk period above about 3.75 ns, so the run passes on it.
metal_long_negative = BENCH_BUILD=$(METAL_LONG_BUILD)/$(1) tests/run_bench.sh --design $(METAL_DESIGN) \
	--patch tests/cases/$(1).patch --long --only +test=crossing > $(METAL_LONG_BUILD)/negative-$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(METAL_LONG_BUILD)/negative-$(1).log; \
	[ $$status -eq 1 ] && grep -q -E '$(2)' $(METAL_LONG_BUILD)/$(1)/logs/sae_tb_long.test=crossing.log \
	|| { echo "negative run $(1) did not fail as expected (status $$status)"; false; }

metal_mix = ^ERROR point [0-9]+ \(sof -?[0-9]+ core cycles from the last acknowledge\): the map output matches the settings after none of 0 to 6 writes, so the frame took a mix

metal-bench-long-negative: metal-rtl
	@mkdir -p $(METAL_LONG_BUILD)
	@$(call metal_long_negative,metal_control_core_every_cycle,$(metal_mix). Nearest are those after 4 writes)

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
	@$(call metal_handshake_negative,metal_control_held_every_cycle,handshake rule broken) && \
		grep -q 'CONFIG held bus changed at .* without cfg_send' $(METAL_HANDSHAKE_BUILD)/metal_control_held_every_cycle/handshake.log
