HANDSHAKE_BUILD ?= build/handshake
HANDSHAKE_LOGS = $(HANDSHAKE_BUILD)/logs

export HANDSHAKE_BUILD

.PHONY: bench-assertions bench-assertions-negative

bench-assertions:
	tests/run_handshake.sh

# NEGATIVE RUNS
# Each mutant that sign-off's benches let through is applied to a copy of the RTL and must break
# the rule written for it, and the snapshot mutant both snapshot rules. A copy whose FRAMES never
# updates must fail the check of FRAMES against the map port.
negative_handshake = tests/run_handshake.sh --patch tests/cases/$(1).patch > $(HANDSHAKE_LOGS)/negative-$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(HANDSHAKE_LOGS)/negative-$(1).log; \
	[ $$status -ne 0 ] && grep -q '^FAIL handshake $(1): $(2)' $(HANDSHAKE_LOGS)/negative-$(1).log

bench-assertions-negative:
	@mkdir -p $(HANDSHAKE_LOGS)
	@$(call negative_handshake,prefetch_done_stuck,handshake rule broken) && \
		grep -q 'PREFETCH strip read at .* while the fetched column waited' $(HANDSHAKE_BUILD)/prefetch_done_stuck/handshake.log
	@$(call negative_handshake,snapshot_condition_stuck,handshake rule broken) && \
		grep -q 'SNAPSHOT copy at .* requests and only .* answers' $(HANDSHAKE_BUILD)/snapshot_condition_stuck/handshake.log && \
		grep -q 'SNAPSHOT copy at .* took core words that changed' $(HANDSHAKE_BUILD)/snapshot_condition_stuck/handshake.log
	@$(call negative_handshake,frames_frozen,the run ended .* no BENCH PASS) && \
		grep -q '^ERROR FRAMES 0 while frames complete' $(HANDSHAKE_BUILD)/frames_frozen/handshake.log
