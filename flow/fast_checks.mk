# OWN CHECKS OF LEVEL sae_fast
# sae_lp's own checks on this level's netlists, layout and constraints under the updated kit, with the
# macros held to sae_lp's places. They read the layout in $(FAST_DIR) as it stands and build none of it,
# so make fast-gds comes first.
FAST_CHECKS_DIR = build/checks-fast
FAST_NETLIST = $(FAST_DIR)/synth/$(DESIGN).v
FAST_CHECK_SETTINGS = BUILD_DIR=$(FAST_DIR) CHECKS_DIR=$(FAST_CHECKS_DIR) INSERTION_LIBS=kit_lib_files \
	CHECK_SDC_DIR=$(FAST_SDC_DIR) SET_RC_FILE=$(KIT_SET_RC)
FAST_LOGS = $(FAST_CHECKS_DIR)/logs
FAST_CASES = $(FAST_CHECKS_DIR)/cases

# The scan ports are frozen at 12 chains. The stitch splits each clock's flops evenly and may lend one end
# flop to a neighbouring chain, so chains on one clock differ by at most 3 flops.
FAST_SCAN_CHAINS = 12
FAST_SCAN_SPREAD = 3
FAST_SCAN_OPTIONS = --chains $(FAST_SCAN_CHAINS) --reg-chains "$(SCAN_REG_CHAINS)" --spread $(FAST_SCAN_SPREAD)

FAST_CHECK_TARGETS = fast-check-reset fast-check-scan fast-check-scan-negative fast-check-vt fast-check-insertion \
	fast-check-floorplan fast-check-macro-places fast-check-macro-places-negative fast-check-withdrawn \
	fast-check-gates lp-check-gates-negative fast-check-gate-cells fast-check-gate-cells-negative fast-equivalence \
	fast-equivalence-negative

.PHONY: fast-checks $(FAST_CHECK_TARGETS)

$(FAST_LOGS) $(FAST_CASES):
	mkdir -p $@

# Every check runs, and each one's result and time close its lines. The result lines of all of them go
# to figures.txt for the run record, those of the negative runs marked as expected. The kit-update ECO's
# layout, which the gate-structure negative reads, is taken as it stands (-o), because its stamps reach
# back through the base flow.
fast-checks: | $(FAST_LOGS)
	@: > $(FAST_CHECKS_DIR)/figures.txt; status=0; \
	for check in $(FAST_CHECK_TARGETS); do \
		start=$$(date +%s); log=$(FAST_LOGS)/$$check.log; \
		if $(MAKE) --no-print-directory -j1 -o $(ECO_DIR)/final.odb $$check > $$log 2>&1; then result=PASS; \
		else result=FAIL; status=1; fi; \
		case $$check in *-negative) mark="expected ";; *) mark="";; esac; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log | sed "s/^/$$mark/" | tee -a $(FAST_CHECKS_DIR)/figures.txt; \
		[ $$result = PASS ] || grep -q '^FAIL ' $$log || tail -5 $$log; \
		echo "$$result $$check: $$(( $$(date +%s) - start )) s" | tee -a $(FAST_CHECKS_DIR)/figures.txt; \
	done; \
	exit $$status

# FOUR-STATE RESET
fast-check-reset: $(FAST_NETLIST) $(FAST_DIR)/final.v
	scripts/four_state_reset.sh --patch $(LP_PATCH) --name fast_rtl
	scripts/four_state_reset.sh --netlist $(FAST_NETLIST) --name fast_synth
	scripts/four_state_reset.sh --netlist $(FAST_DIR)/final.v --name fast_final

# SCAN SHIFT AND CHAIN PLAN
fast-check-scan: $(FAST_DIR)/final.v
	scripts/check_scan_shift.sh --netlist $(FAST_DIR)/final.v --name fast_final $(FAST_SCAN_OPTIONS)

# Ten flops moved from chain 1 into chain 2, the ports of chains 0 and 11 swapped and a thirteenth chain
# declared must fail the count, the clocks and the balance.
fast-check-scan-negative: $(FAST_DIR)/final.v | $(FAST_LOGS) $(FAST_CASES)
	python3 tests/cases/make_bad_chain_plan.py $(FAST_DIR)/final.v $(FAST_CASES)/bad_chain_plan.v
	@scripts/check_scan_shift.sh --netlist $(FAST_CASES)/bad_chain_plan.v --name bad_chain_plan $(FAST_SCAN_OPTIONS) \
		> $(FAST_LOGS)/negative-scan.log 2>&1; status=$$?; grep '^FAIL' $(FAST_LOGS)/negative-scan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL scan shift bad_chain_plan chain count: 13 chains, planned 12' $(FAST_LOGS)/negative-scan.log \
		&& grep -q '^FAIL scan shift bad_chain_plan chain clocks: 0 on reg_clk, 11 on core_clk' $(FAST_LOGS)/negative-scan.log \
		&& grep -q '^FAIL scan shift bad_chain_plan balance on core_clk: 11 chains of [0-9]* to [0-9]* flops, spread 2[0-9]' $(FAST_LOGS)/negative-scan.log

# VT MIX
fast-check-vt: $(FAST_NETLIST) $(FAST_DIR)/final.def
	tclsh scripts/check_vt_mix.tcl $(FAST_NETLIST) $(FAST_DIR)/final.def

# INSERTION DELAY
# Both modes at SS, TT and FF, on this level's SPEF and constraints
fast-check-insertion: $(FAST_DIR)/final.def $(FAST_DIR)/final.spef kit
	$(MAKE) --no-print-directory -j1 check-insertion $(FAST_CHECK_SETTINGS)

# FLOORPLAN AND PINS
fast-check-floorplan: $(FAST_DIR)/final.def $(FAST_DIR)/floorplan.txt
	DEF_FILE=$(FAST_DIR)/final.def FLOORPLAN_REPORT=$(FAST_DIR)/floorplan.txt CHECKS=all UTILIZATION_REPORT_ONLY=1 \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# No macro moves at this level: every macro keeps sae_lp's place and orientation.
fast-check-macro-places: $(FAST_DIR)/final.def $(LP_DIR)/final.def
	tclsh scripts/check_macro_places.tcl $(LP_DIR)/final.def $(FAST_DIR)/final.def

# A copy of this level's DEF with bank A1 flipped and the history macro moved by one site must fail both.
fast-check-macro-places-negative: $(FAST_DIR)/final.def $(LP_DIR)/final.def | $(FAST_LOGS) $(FAST_CASES)
	awk '$$1 == "-" && $$2 == "u_strip_banks.u_bank_a\\[1\\].u_ram" {$$10 = ($$10 == "N" ? "FN" : "N")} \
		$$1 == "-" && $$2 == "u_backend.u_hist.u_ram" {$$7 += 54} {print}' $(FAST_DIR)/final.def > $(FAST_CASES)/macros_moved.def
	@tclsh scripts/check_macro_places.tcl $(LP_DIR)/final.def $(FAST_CASES)/macros_moved.def \
		> $(FAST_LOGS)/negative-macro-places.log 2>&1; status=$$?; grep '^FAIL' $(FAST_LOGS)/negative-macro-places.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro places macros_moved.def: u_strip_banks.u_bank_a\[1\].u_ram in orientation [A-Z]*, in the reference' \
		$(FAST_LOGS)/negative-macro-places.log \
		&& grep -q '^FAIL macro places macros_moved.def: u_backend.u_hist.u_ram at ([0-9.]* [0-9.]*) um, in the reference' \
		$(FAST_LOGS)/negative-macro-places.log \
		&& grep -q '^FAIL macro places macros_moved.def: 2 differences' $(FAST_LOGS)/negative-macro-places.log

# WITHDRAWN CELLS
fast-check-withdrawn: $(KIT_WITHDRAWN) $(FAST_NETLIST) $(FAST_DIR)/final.v
	status=0; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(FAST_NETLIST) || status=1; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(FAST_DIR)/final.v || status=1; \
	exit $$status

# MACRO CLOCK GATES
# A gate beside its macro stands just outside the 1 um halo, a few rows at most from the clock pin.
FAST_GATE_DISTANCE = 5
FAST_GATE_SETTINGS = MACRO_GATE_MIN_CELL=$(MACRO_GATE_CELL) MACRO_GATE_DISTANCE=$(FAST_GATE_DISTANCE)

fast-check-gates: $(FAST_DIR)/final.def
	DEF_FILE=$(FAST_DIR)/final.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl

# Each gate at least the flow's macro gate size and beside its macro's clock pin. The run is judged by its
# own result line, because the script also fails it where the gate structure fails.
fast-check-gate-cells: $(FAST_DIR)/final.def | $(FAST_LOGS)
	@DEF_FILE=$(FAST_DIR)/final.def $(FAST_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(FAST_LOGS)/gate-cells.log 2>&1; grep '^[A-Z]* macro gate cells' $(FAST_LOGS)/gate-cells.log; \
		grep -q '^PASS macro gate cells final.def: each of the' $(FAST_LOGS)/gate-cells.log

# A copy of this level's DEF with the history macro's gate made an ICGx4 and bank B0's moved 20 um east
fast-check-gate-cells-negative: $(FAST_DIR)/final.def | $(FAST_LOGS) $(FAST_CASES)
	awk '$$1 == "-" && $$2 == "u_backend.u_hist.u_clock_gate.u_icg" {$$3 = "ICGx4_ASAP7_75t_L"} \
		$$1 == "-" && $$2 == "u_strip_banks.u_bank_b\\[0\\].u_clock_gate.u_icg" {$$7 += 20000} {print}' \
		$(FAST_DIR)/final.def > $(FAST_CASES)/gates_moved.def
	@DEF_FILE=$(FAST_CASES)/gates_moved.def $(FAST_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(FAST_LOGS)/negative-gate-cells.log 2>&1; status=$$?; grep '^FAIL macro gate cells' $(FAST_LOGS)/negative-gate-cells.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro gate cells gates_moved.def: u_backend.u_hist.u_ram: gate .* is ICGx4_ASAP7_75t_L, weaker than $(MACRO_GATE_CELL)' \
		$(FAST_LOGS)/negative-gate-cells.log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: u_strip_banks.u_bank_b.*0.*u_ram: gate .* stands 2[0-9.]* um from the clock pin' \
		$(FAST_LOGS)/negative-gate-cells.log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: [0-9]* faults in 17 macros' $(FAST_LOGS)/negative-gate-cells.log

# EQUIVALENCE
# The routed netlist against the patched RTL, with this level's own synthesis stages as hints
$(FAST_DIR)/equivalence.v: FLOW_THREADS = $(CHECK_THREADS)
$(FAST_DIR)/equivalence.v: $(FAST_DIR)/final.odb $(FLOW_DIR)/eco_equivalence_netlist.tcl | $(FAST_LOGS)
	BUILD_DIR=$(FAST_DIR) LIB_FILES="$(KIT_LIB_FILES)" EQUIVALENCE_NETLIST=$@ \
		$(PNR_RUN) $(FLOW_DIR)/eco_equivalence_netlist.tcl > $(FAST_LOGS)/equivalence_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(FAST_LOGS)/equivalence_netlist.log; exit 1; }

fast-equivalence: $(FAST_DIR)/equivalence.v $(FAST_NETLIST) $(LP_DESIGN) kit
	$(FAST_EQUIVALENCE_RUN)

# A copy of that netlist in which the gate before csr_rdata[0] is made its non-inverting twin must be found
# unequal. A changed gate deep in the datapath shows at a port only after a frame, and the proof then ended
# without an answer (INCONCLUSIVE after 584 s).
FAST_EQUIVALENCE_NEGATIVE_DIR = $(FAST_CHECKS_DIR)/equivalence_negative
FAST_EQUIVALENCE_BAD_NETLIST = $(FAST_CASES)/inverted_read.v

fast-equivalence-negative: $(FAST_DIR)/equivalence.v $(FAST_NETLIST) $(LP_DESIGN) kit | $(FAST_CASES)
	python3 tests/cases/make_inverted_read.py $(FAST_DIR)/equivalence.v $(FAST_EQUIVALENCE_BAD_NETLIST)
	! cmp -s $(FAST_DIR)/equivalence.v $(FAST_EQUIVALENCE_BAD_NETLIST)
	$(FAST_EQUIVALENCE_NEGATIVE_RUN)
