# OWN CHECKS OF LEVEL sae_compact
# They read the layout in $(COMPACT_DIR) as it stands and build none of it, so make compact-gds comes first.
COMPACT_CHECKS_DIR = build/checks-compact
COMPACT_NETLIST = $(COMPACT_DIR)/synth/$(DESIGN).v
COMPACT_CHECK_SETTINGS = BUILD_DIR=$(COMPACT_DIR) CHECKS_DIR=$(COMPACT_CHECKS_DIR) INSERTION_LIBS=kit_lib_files \
	CHECK_SDC_DIR=constraints SET_RC_FILE=$(KIT_SET_RC)
COMPACT_LOGS = $(COMPACT_CHECKS_DIR)/logs
COMPACT_CASES = $(COMPACT_CHECKS_DIR)/cases

# The spare flops sit in the chains of their clock, so they count towards the balance like any flop.
COMPACT_SCAN_CHAINS = 12
COMPACT_SCAN_SPREAD = 3
COMPACT_SCAN_OPTIONS = --chains $(COMPACT_SCAN_CHAINS) --reg-chains "$(SCAN_REG_CHAINS)" --spread $(COMPACT_SCAN_SPREAD)

COMPACT_CHECK_TARGETS = compact-check-reset compact-check-scan compact-check-scan-negative compact-check-vt \
	compact-check-insertion compact-check-floorplan compact-check-floorplan-negative compact-check-withdrawn \
	compact-check-gates lp-check-gates-negative compact-check-gate-cells compact-check-gate-cells-negative \
	compact-check-spares compact-check-spares-negative compact-equivalence compact-equivalence-negative

.PHONY: compact-checks $(COMPACT_CHECK_TARGETS)

$(COMPACT_LOGS) $(COMPACT_CASES):
	mkdir -p $@

# Every check runs, and each one's result lines and time go to figures.txt, those of the negative runs
# marked as expected. The kit-update ECO's layout, which the gate-structure negative reads, and sae_lp's
# patched RTL, which the reset and the proof read, are taken as they stand (-o).
compact-checks: | $(COMPACT_LOGS)
	@: > $(COMPACT_CHECKS_DIR)/figures.txt; status=0; \
	for check in $(COMPACT_CHECK_TARGETS); do \
		start=$$(date +%s); log=$(COMPACT_LOGS)/$$check.log; \
		if $(MAKE) --no-print-directory -j1 -o $(ECO_DIR)/final.odb -o $(LP_DESIGN) $$check > $$log 2>&1; then result=PASS; \
		else result=FAIL; status=1; fi; \
		case $$check in *-negative) mark="expected ";; *) mark="";; esac; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log | sed "s/^/$$mark/" | tee -a $(COMPACT_CHECKS_DIR)/figures.txt; \
		[ $$result = PASS ] || grep -q '^FAIL ' $$log || tail -5 $$log; \
		echo "$$result $$check: $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_CHECKS_DIR)/figures.txt; \
	done; \
	exit $$status

# FOUR-STATE RESET
compact-check-reset: $(COMPACT_NETLIST) $(COMPACT_DIR)/final.v
	scripts/four_state_reset.sh --patch $(LP_PATCH) --name compact_rtl
	scripts/four_state_reset.sh --netlist $(COMPACT_NETLIST) --name compact_synth
	scripts/four_state_reset.sh --netlist $(COMPACT_DIR)/final.v --name compact_final

# SCAN SHIFT AND CHAIN PLAN
compact-check-scan: $(COMPACT_DIR)/final.v
	scripts/check_scan_shift.sh --netlist $(COMPACT_DIR)/final.v --name compact_final $(COMPACT_SCAN_OPTIONS)

# Ten flops moved from chain 1 into chain 2, the ports of chains 0 and 11 swapped and a thirteenth chain
# declared must fail the count, the clocks and the balance. The move alone spreads the two chains by 20
# flops, and the stitch's own spread of up to 3 adds to it or takes from it.
compact-check-scan-negative: $(COMPACT_DIR)/final.v | $(COMPACT_LOGS) $(COMPACT_CASES)
	python3 tests/cases/make_bad_chain_plan.py $(COMPACT_DIR)/final.v $(COMPACT_CASES)/bad_chain_plan.v
	@scripts/check_scan_shift.sh --netlist $(COMPACT_CASES)/bad_chain_plan.v --name compact_bad_chain_plan $(COMPACT_SCAN_OPTIONS) \
		> $(COMPACT_LOGS)/negative-scan.log 2>&1; status=$$?; grep '^FAIL' $(COMPACT_LOGS)/negative-scan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL scan shift compact_bad_chain_plan chain count: 13 chains, planned 12' $(COMPACT_LOGS)/negative-scan.log \
		&& grep -q '^FAIL scan shift compact_bad_chain_plan chain clocks: 0 on reg_clk, 11 on core_clk' $(COMPACT_LOGS)/negative-scan.log \
		&& grep -Eq '^FAIL scan shift compact_bad_chain_plan balance on core_clk: 11 chains of [0-9]+ to [0-9]+ flops, spread (1[7-9]|2[0-3]),' \
		$(COMPACT_LOGS)/negative-scan.log

# VT MIX
compact-check-vt: $(COMPACT_NETLIST) $(COMPACT_DIR)/final.def
	tclsh scripts/check_vt_mix.tcl $(COMPACT_NETLIST) $(COMPACT_DIR)/final.def

# INSERTION DELAY
# Both modes at SS, TT and FF, on this level's SPEF and the released constraints
compact-check-insertion: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.spef kit
	$(MAKE) --no-print-directory -j1 check-insertion $(COMPACT_CHECK_SETTINGS)

# FLOORPLAN AND PINS
# This level's own outline, rows and channel width. Its starting utilization is held to the plan's.
COMPACT_FLOORPLAN_SETTINGS = FLOORPLAN_REPORT=$(COMPACT_DIR)/floorplan.txt CORE_WIDTH=$(COMPACT_CORE_WIDTH) \
	CORE_HEIGHT=$(COMPACT_CORE_HEIGHT) FP_UTILIZATION=$(COMPACT_UTILIZATION) FP_CHANNEL_MIN=$(COMPACT_CHANNEL_MIN) \
	FP_NORTH_ROW="$(COMPACT_NORTH_ROW)" FP_SOUTH_ROW="$(COMPACT_SOUTH_ROW)"

compact-check-floorplan: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/floorplan.txt
	DEF_FILE=$(COMPACT_DIR)/final.def CHECKS=all $(COMPACT_FLOORPLAN_SETTINGS) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Macros move at this level, so the macro rows of the floorplan check stand in for a comparison with
# sae_lp's places. A copy of the DEF with bank A1 mirrored must fail its orientation.
compact-check-floorplan-negative: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/floorplan.txt | $(COMPACT_LOGS) $(COMPACT_CASES)
	awk '$$1 == "-" && $$2 == "u_strip_banks.u_bank_a\\[1\\].u_ram" {$$10 = ($$10 == "N" ? "FN" : "N")} {print}' \
		$(COMPACT_DIR)/final.def > $(COMPACT_CASES)/macro_flipped.def
	! cmp -s $(COMPACT_DIR)/final.def $(COMPACT_CASES)/macro_flipped.def
	@DEF_FILE=$(COMPACT_CASES)/macro_flipped.def CHECKS=outline,macros,pins,blockages $(COMPACT_FLOORPLAN_SETTINGS) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(COMPACT_LOGS)/negative-floorplan.log 2>&1; \
		status=$$?; grep '^FAIL' $(COMPACT_LOGS)/negative-floorplan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro orientation A1: u_strip_banks.*u_bank_a.*1.*u_ram is MY, planned R0' \
		$(COMPACT_LOGS)/negative-floorplan.log

# WITHDRAWN CELLS
compact-check-withdrawn: $(KIT_WITHDRAWN) $(COMPACT_NETLIST) $(COMPACT_DIR)/final.v
	status=0; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(COMPACT_NETLIST) || status=1; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(COMPACT_DIR)/final.v || status=1; \
	exit $$status

# MACRO CLOCK GATES
COMPACT_GATE_DISTANCE = 5
COMPACT_GATE_SETTINGS = MACRO_GATE_MIN_CELL=$(MACRO_GATE_CELL) MACRO_GATE_DISTANCE=$(COMPACT_GATE_DISTANCE)

compact-check-gates: $(COMPACT_DIR)/final.def
	DEF_FILE=$(COMPACT_DIR)/final.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl

# Judged by its own result line, because the script also fails where the gate structure fails
compact-check-gate-cells: $(COMPACT_DIR)/final.def | $(COMPACT_LOGS)
	@DEF_FILE=$(COMPACT_DIR)/final.def $(COMPACT_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(COMPACT_LOGS)/gate-cells.log 2>&1; grep '^[A-Z]* macro gate cells' $(COMPACT_LOGS)/gate-cells.log; \
		grep -q '^PASS macro gate cells final.def: each of the' $(COMPACT_LOGS)/gate-cells.log

# The history macro's gate made an ICGx4 and bank B0's moved 20 um east
compact-check-gate-cells-negative: $(COMPACT_DIR)/final.def | $(COMPACT_LOGS) $(COMPACT_CASES)
	awk '$$1 == "-" && $$2 == "u_backend.u_hist.u_clock_gate.u_icg" {$$3 = "ICGx4_ASAP7_75t_L"} \
		$$1 == "-" && $$2 == "u_strip_banks.u_bank_b\\[0\\].u_clock_gate.u_icg" {$$7 += 20000} {print}' \
		$(COMPACT_DIR)/final.def > $(COMPACT_CASES)/gates_moved.def
	@DEF_FILE=$(COMPACT_CASES)/gates_moved.def $(COMPACT_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(COMPACT_LOGS)/negative-gate-cells.log 2>&1; status=$$?; grep '^FAIL macro gate cells' $(COMPACT_LOGS)/negative-gate-cells.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro gate cells gates_moved.def: u_backend.u_hist.u_ram: gate .* is ICGx4_ASAP7_75t_L, weaker than $(MACRO_GATE_CELL)' \
		$(COMPACT_LOGS)/negative-gate-cells.log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: u_strip_banks.u_bank_b.*0.*u_ram: gate .* stands 2[0-9.]* um from the clock pin' \
		$(COMPACT_LOGS)/negative-gate-cells.log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: [0-9]* faults in 17 macros' $(COMPACT_LOGS)/negative-gate-cells.log

# SPARE CELLS
# The kinds and the tie cell are this level's settings. The limit on the distance from a row site to the
# nearest group leaves room above the 12 um that the 17 um grid gives.
COMPACT_SPARE_SPREAD_MAX = 20
COMPACT_SPARE_SETTINGS = SPARE_LIST=$(COMPACT_DIR)/spares.txt FLOORPLAN_REPORT=$(COMPACT_DIR)/floorplan.txt \
	KIT_WITHDRAWN=$(KIT_WITHDRAWN) SPARE_KINDS="$(COMPACT_SPARE_KINDS)" SPARE_TIE=$(COMPACT_SPARE_TIE) \
	SPARE_SPREAD_MAX=$(COMPACT_SPARE_SPREAD_MAX)

compact-check-spares: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/spares.txt $(COMPACT_DIR)/floorplan.txt $(KIT_WITHDRAWN)
	DEF_FILE=$(COMPACT_DIR)/final.def $(COMPACT_SPARE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_spares.tcl

# A copy of the DEF with the highest group of the westmost north channel removed, one XOR2x1 made the
# withdrawn XOR2xp5, one NAND2x1 input taken off its tie net and a reg_clk spare flop moved onto a core_clk
# leaf net must fail each of count, kinds, placement, spread, ties and clocks.
compact-check-spares-negative: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/spares.txt $(COMPACT_DIR)/floorplan.txt $(KIT_WITHDRAWN) \
		| $(COMPACT_LOGS) $(COMPACT_CASES)
	python3 tests/cases/make_bad_spares.py $(COMPACT_DIR)/final.def $(COMPACT_DIR)/spares.txt $(COMPACT_CASES)/bad_spares.def
	@DEF_FILE=$(COMPACT_CASES)/bad_spares.def $(COMPACT_SPARE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_spares.tcl \
		> $(COMPACT_LOGS)/negative-spares.log 2>&1; status=$$?; grep '^FAIL' $(COMPACT_LOGS)/negative-spares.log; \
		log=$(COMPACT_LOGS)/negative-spares.log; [ $$status -ne 0 ] \
		&& grep -q '^FAIL spares bad_spares.def: count: [0-9]* spare cells in [0-9]* groups in the layout, spares.txt lists' $$log \
		&& grep -q '^FAIL spares bad_spares.def: kinds: spare_g[0-9]*_XOR2x1 is XOR2xp5_ASAP7_75t_L, a withdrawn cell' $$log \
		&& grep -q '^FAIL spares bad_spares.def: placement: spare_g[0-9]*_[A-Za-z0-9]* of spares.txt is not in the layout' $$log \
		&& grep -q '^FAIL spares bad_spares.def: spread: the site at .* um from the nearest group centre' $$log \
		&& grep -q '^FAIL spares bad_spares.def: ties: spare_g[0-9]*_NAND2x1 pin B is unconnected' $$log \
		&& grep -q '^FAIL spares bad_spares.def: clocks: spare_g[0-9]*_SDFHx1 is clocked from .core_clk., listed on reg_clk' $$log \
		&& grep -q '^FAIL spares bad_spares.def: [0-9]* faults' $$log

# EQUIVALENCE
# The routed netlist against the patched RTL, with this level's own synthesis stages as hints
COMPACT_EQUIVALENCE_DIR = $(COMPACT_CHECKS_DIR)/equivalence
COMPACT_EQUIVALENCE_NETLIST = $(COMPACT_CHECKS_DIR)/equivalence.v

$(COMPACT_EQUIVALENCE_NETLIST): FLOW_THREADS = $(CHECK_THREADS)
$(COMPACT_EQUIVALENCE_NETLIST): $(COMPACT_DIR)/final.odb $(FLOW_DIR)/eco_equivalence_netlist.tcl | $(COMPACT_LOGS)
	BUILD_DIR=$(COMPACT_DIR) LIB_FILES="$(KIT_LIB_FILES)" EQUIVALENCE_NETLIST=$@ \
		$(PNR_RUN) $(FLOW_DIR)/eco_equivalence_netlist.tcl > $(COMPACT_LOGS)/equivalence_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(COMPACT_LOGS)/equivalence_netlist.log; exit 1; }

compact-equivalence: $(COMPACT_EQUIVALENCE_NETLIST) $(COMPACT_NETLIST) $(LP_DESIGN) kit
	$(COMPACT_EQUIVALENCE_RUN)

# A copy of that netlist in which the gate before csr_rdata[0] is made its non-inverting twin must be found
# unequal. A changed gate deep in the datapath shows at a port only after a frame, and the proof then ended
# without an answer (INCONCLUSIVE after 584 s). The spares' XNOR2x1 have open outputs, so the rule never picks one.
COMPACT_EQUIVALENCE_NEGATIVE_DIR = $(COMPACT_CHECKS_DIR)/equivalence_negative
COMPACT_EQUIVALENCE_BAD_NETLIST = $(COMPACT_CASES)/inverted_read.v

compact-equivalence-negative: $(COMPACT_EQUIVALENCE_NETLIST) $(COMPACT_NETLIST) $(LP_DESIGN) kit | $(COMPACT_CASES)
	python3 tests/cases/make_inverted_read.py $(COMPACT_EQUIVALENCE_NETLIST) $(COMPACT_EQUIVALENCE_BAD_NETLIST)
	! cmp -s $(COMPACT_EQUIVALENCE_NETLIST) $(COMPACT_EQUIVALENCE_BAD_NETLIST)
	$(COMPACT_EQUIVALENCE_NEGATIVE_RUN)
