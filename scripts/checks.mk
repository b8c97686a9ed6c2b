CHECKS_DIR = build/checks
CHECK_THREADS = 4
CHECK_MODES = func shift
CHECK_CORNERS = SS TT FF
SCAN_NETLIST = $(BUILD_DIR)/final.v
INSERTION_DEF = $(BUILD_DIR)/final.def
INSERTION_SPEF = $(BUILD_DIR)/final.spef
INSERTION_SECONDS = 1800
INSERTION_LIBS = lib_files
VT_FILES = $(NETLIST) $(BUILD_DIR)/final.def
WITHDRAWN_NETLIST = build/sae_eco/final.v
WITHDRAWN_FROZEN_NETLIST = build/sae/final.v
INSERTION_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),insertion-$(mode)-$(corner)))

export RTL_PARAMETERS CHECK_THREADS

.PHONY: checks check-reset check-scan check-vt check-insertion check-withdrawn check-kit $(INSERTION_RUNS)
.PHONY: check-negative negative-reset negative-scan negative-vt negative-insertion check-withdrawn-negative check-kit-negative

checks: check-reset check-scan check-vt check-insertion

$(CHECKS_DIR)/logs $(CHECKS_DIR)/cases:
	mkdir -p $@

# FOUR-STATE RESET
check-reset:
	scripts/four_state_reset.sh
	scripts/four_state_reset.sh --netlist $(NETLIST)
	scripts/four_state_reset.sh --netlist $(BUILD_DIR)/final.v

# SCAN SHIFT
check-scan:
	scripts/check_scan_shift.sh --netlist $(SCAN_NETLIST)

# VT MIX
check-vt:
	tclsh scripts/check_vt_mix.tcl $(VT_FILES)

# WITHDRAWN CELLS
check-withdrawn: $(KIT_WITHDRAWN)
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(WITHDRAWN_NETLIST)

# UPDATED KIT
check-kit: $(KIT_WITHDRAWN)
	@python3 scripts/check_kit.py $(KIT_WITHDRAWN) $(KIT_DIR)/lib $(KIT_SOURCE_LIB_FILES)

# INSERTION DELAY
check-insertion: $(INSERTION_RUNS)

insertion_run = MODE=$(1) CORNER=$(2) CORNER_LIB_FILES="$(call $(INSERTION_LIBS),$(2))" DEF_FILE=$(INSERTION_DEF) \
	SPEF_FILE=$(INSERTION_SPEF) timeout $(INSERTION_SECONDS) openroad -no_init -no_splash -exit scripts/check_insertion.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE) ' $(3); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(3); then echo "FAIL insertion $(1) $(2): stopped with status $$status, see $(3)"; fi

$(INSERTION_RUNS): insertion-%: | $(CHECKS_DIR)/logs
	@$(call insertion_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS_DIR)/logs/insertion-$*.log); \
		[ $$status -eq 0 ] && grep -q '^PASS ' $(CHECKS_DIR)/logs/insertion-$*.log

# NEGATIVE TESTS
# Each check runs once on a bad input and must fail with the expected line. The map output register left
# without its reset shows as an unknown map_valid after the release, since the reset itself gates map_valid.
check-negative: negative-reset negative-scan negative-vt negative-insertion check-withdrawn-negative bench-assertions-negative

negative-reset: | $(CHECKS_DIR)/logs
	@scripts/four_state_reset.sh --patch tests/cases/lost_beat_valid_reset.patch --random-starts 1 \
		> $(CHECKS_DIR)/logs/negative-reset.log 2>&1; status=$$?; grep '^FAIL' $(CHECKS_DIR)/logs/negative-reset.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL four-state patched map_valid after release' $(CHECKS_DIR)/logs/negative-reset.log

negative-scan: | $(CHECKS_DIR)/logs $(CHECKS_DIR)/cases
	python3 tests/cases/make_cut_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/cases/cut_chain.v
	@scripts/check_scan_shift.sh --netlist $(CHECKS_DIR)/cases/cut_chain.v --name cut_chain \
		> $(CHECKS_DIR)/logs/negative-scan.log 2>&1; status=$$?; grep '^FAIL' $(CHECKS_DIR)/logs/negative-scan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL scan shift cut_chain chain .*never known' $(CHECKS_DIR)/logs/negative-scan.log

negative-vt: tests/cases/slvt_heavy.v | $(CHECKS_DIR)/logs
	@tclsh scripts/check_vt_mix.tcl tests/cases/slvt_heavy.v > $(CHECKS_DIR)/logs/negative-vt.log 2>&1; \
		status=$$?; grep '^FAIL' $(CHECKS_DIR)/logs/negative-vt.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL Vt mix slvt_heavy.v: SLVT 26.00%' $(CHECKS_DIR)/logs/negative-vt.log

# A cap of 100 ps lies far below the measured insertion, so this run must fail.
negative-insertion: | $(CHECKS_DIR)/logs
	@export INSERTION_LIMIT_PS=100; \
		$(call insertion_run,func,TT,$(CHECKS_DIR)/logs/negative-insertion.log); \
		[ $$status -ne 0 ] && grep -q '^FAIL insertion func TT: max .* limit 100 ps' $(CHECKS_DIR)/logs/negative-insertion.log

tests/cases/slvt_heavy.v: tests/cases/make_slvt_heavy.py
	python3 $<

# The frozen netlist still holds full adders and majority cells. Its flip-flops are kept out of SLVT.
check-withdrawn-negative: $(KIT_WITHDRAWN) | $(CHECKS_DIR)/logs
	@tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(WITHDRAWN_FROZEN_NETLIST) > $(CHECKS_DIR)/logs/negative-withdrawn.log 2>&1; \
		status=$$?; grep '^FAIL' $(CHECKS_DIR)/logs/negative-withdrawn.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL withdrawn cells final.v: [0-9]* FAx1_ASAP7_75t_L$$' $(CHECKS_DIR)/logs/negative-withdrawn.log \
		&& grep -q '^FAIL withdrawn cells final.v: [0-9]* MAJx2_ASAP7_75t_L$$' $(CHECKS_DIR)/logs/negative-withdrawn.log

# A copy of the kit's list with an SLVT latch and an SLVT clock gate added and the RVT XOR2xp5 left out
check-kit-negative: $(KIT_WITHDRAWN) | $(CHECKS_DIR)/logs $(CHECKS_DIR)/cases
	@{ grep -v '^XOR2xp5_ASAP7_75t_R$$' $(KIT_WITHDRAWN); echo DHLx1_ASAP7_75t_SL; echo ICGx4_ASAP7_75t_SL; } \
		> $(CHECKS_DIR)/cases/bad_withdrawn.txt
	@python3 scripts/check_kit.py $(CHECKS_DIR)/cases/bad_withdrawn.txt $(KIT_DIR)/lib $(KIT_SOURCE_LIB_FILES) \
		> $(CHECKS_DIR)/logs/negative-kit.log 2>&1; status=$$?; grep '^FAIL' $(CHECKS_DIR)/logs/negative-kit.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL kit bad_withdrawn.txt: XOR2xp5_ASAP7_75t_R is kept' $(CHECKS_DIR)/logs/negative-kit.log \
		&& grep -q '^FAIL kit bad_withdrawn.txt: DHLx1_ASAP7_75t_SL is withdrawn, a latch' $(CHECKS_DIR)/logs/negative-kit.log \
		&& grep -q '^FAIL kit bad_withdrawn.txt: ICGx4_ASAP7_75t_SL is withdrawn, an integrated clock gate' $(CHECKS_DIR)/logs/negative-kit.log
