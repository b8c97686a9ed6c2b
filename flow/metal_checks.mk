# OWN CHECKS OF LEVEL sae_metal
# They read the layout in $(METAL_DIR) as it stands and build none of it, so make metal-gds, metal-rtl and
# metal-synth come first. No target here names a stage of the layout, its GDS or the patched RTL's design
# file as a prerequisite, because their rules depend on the phony kit target and would rebuild the layout
# or the patched copy. The recipes test for those files instead.
METAL_CHECKS_DIR = build/checks-metal
METAL_CHECK_SETTINGS = BUILD_DIR=$(METAL_DIR) CHECKS_DIR=$(METAL_CHECKS_DIR) INSERTION_LIBS=kit_lib_files \
	CHECK_SDC_DIR=constraints SET_RC_FILE=$(KIT_SET_RC)
METAL_LOGS = $(METAL_CHECKS_DIR)/logs
METAL_CASES = $(METAL_CHECKS_DIR)/cases

# The area derivative's chain plan, because a used spare flop stays in its chain
METAL_SCAN_OPTIONS = --chains $(COMPACT_SCAN_CHAINS) --reg-chains "$(SCAN_REG_CHAINS)" --spread $(COMPACT_SCAN_SPREAD)

METAL_CHECK_TARGETS = metal-check-reset metal-check-scan metal-check-scan-negative metal-check-vt \
	metal-check-insertion metal-check-floorplan metal-check-floorplan-negative metal-check-withdrawn \
	metal-check-gates metal-check-gates-negative metal-check-gate-cells metal-check-gate-cells-negative \
	metal-check-spares metal-check-spares-negative metal-check-frozen-nets metal-check-frozen-nets-negative \
	metal-check-masks metal-check-masks-negative metal-equivalence metal-equivalence-negative

.PHONY: metal-checks $(METAL_CHECK_TARGETS)

$(METAL_LOGS) $(METAL_CASES):
	mkdir -p $@

# Every check runs, and each one's result lines and time go to figures.txt, those of the negative runs
# marked as expected.
metal-checks: | $(METAL_LOGS)
	@: > $(METAL_CHECKS_DIR)/figures.txt; status=0; \
	for check in $(METAL_CHECK_TARGETS); do \
		start=$$(date +%s); log=$(METAL_LOGS)/$$check.log; \
		if $(MAKE) --no-print-directory -j1 $$check > $$log 2>&1; then result=PASS; \
		else result=FAIL; status=1; fi; \
		case $$check in *-negative) mark="expected ";; *) mark="";; esac; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log | sed "s/^/$$mark/" | tee -a $(METAL_CHECKS_DIR)/figures.txt; \
		[ $$result = PASS ] || grep -q '^FAIL ' $$log || tail -5 $$log; \
		echo "$$result $$check: $$(( $$(date +%s) - start )) s" | tee -a $(METAL_CHECKS_DIR)/figures.txt; \
	done; \
	exit $$status

# FOUR-STATE RESET
metal-check-reset: $(METAL_NETLIST) $(METAL_DIR)/final.v
	scripts/four_state_reset.sh --patch $(LP_PATCH) --patch $(METAL_PATCH) --name metal_rtl \
		--work $(METAL_CHECKS_DIR)/four_state/rtl
	scripts/four_state_reset.sh --netlist $(METAL_NETLIST) --name metal_synth --work $(METAL_CHECKS_DIR)/four_state/synth
	scripts/four_state_reset.sh --netlist $(METAL_DIR)/final.v --name metal_final --work $(METAL_CHECKS_DIR)/four_state/final

# SCAN SHIFT AND CHAIN PLAN
metal-check-scan: $(METAL_DIR)/final.v
	scripts/check_scan_shift.sh --netlist $(METAL_DIR)/final.v --name metal_final --work $(METAL_CHECKS_DIR)/scan_shift/final \
		$(METAL_SCAN_OPTIONS)

# Ten flops moved from chain 1 into chain 2, the ports of chains 0 and 11 swapped and a thirteenth chain
# declared must fail the count, the clocks and the balance.
metal-check-scan-negative: $(METAL_DIR)/final.v | $(METAL_LOGS) $(METAL_CASES)
	python3 tests/cases/make_bad_chain_plan.py $(METAL_DIR)/final.v $(METAL_CASES)/bad_chain_plan.v
	@scripts/check_scan_shift.sh --netlist $(METAL_CASES)/bad_chain_plan.v --name metal_bad_chain_plan \
		--work $(METAL_CHECKS_DIR)/scan_shift/bad_chain_plan $(METAL_SCAN_OPTIONS) > $(METAL_LOGS)/negative-scan.log 2>&1; \
		status=$$?; log=$(METAL_LOGS)/negative-scan.log; grep '^FAIL' $$log; [ $$status -ne 0 ] \
		&& grep -q '^FAIL scan shift metal_bad_chain_plan chain count: 13 chains, planned 12' $$log \
		&& grep -q '^FAIL scan shift metal_bad_chain_plan chain clocks: 0 on reg_clk, 11 on core_clk' $$log \
		&& grep -Eq '^FAIL scan shift metal_bad_chain_plan balance on core_clk: 11 chains of [0-9]+ to [0-9]+ flops, spread (1[7-9]|2[0-3]),' $$log

# VT MIX
metal-check-vt: $(METAL_NETLIST) $(METAL_DIR)/final.def
	tclsh scripts/check_vt_mix.tcl $(METAL_NETLIST) $(METAL_DIR)/final.def

# INSERTION DELAY
# Both modes at SS, TT and FF, on this level's SPEF and the released constraints
metal-check-insertion: $(METAL_DIR)/final.def $(METAL_DIR)/final.spef kit
	$(MAKE) --no-print-directory -j1 check-insertion $(METAL_CHECK_SETTINGS)

# FLOORPLAN AND PINS
# The area derivative's outline, rows and channels. This level has no floorplan stage of its own, so the
# starting utilization comes from the area derivative's floorplan report.
metal-check-floorplan: $(METAL_DIR)/final.def $(COMPACT_DIR)/floorplan.txt
	DEF_FILE=$(METAL_DIR)/final.def CHECKS=all $(COMPACT_FLOORPLAN_SETTINGS) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# A copy of the DEF with bank A1 mirrored must fail its orientation.
metal-check-floorplan-negative: $(METAL_DIR)/final.def $(COMPACT_DIR)/floorplan.txt | $(METAL_LOGS) $(METAL_CASES)
	awk '$$1 == "-" && $$2 == "u_strip_banks.u_bank_a\\[1\\].u_ram" {$$10 = ($$10 == "N" ? "FN" : "N")} {print}' \
		$(METAL_DIR)/final.def > $(METAL_CASES)/macro_flipped.def
	! cmp -s $(METAL_DIR)/final.def $(METAL_CASES)/macro_flipped.def
	@DEF_FILE=$(METAL_CASES)/macro_flipped.def CHECKS=outline,macros,pins,blockages $(COMPACT_FLOORPLAN_SETTINGS) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(METAL_LOGS)/negative-floorplan.log 2>&1; \
		status=$$?; grep '^FAIL' $(METAL_LOGS)/negative-floorplan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro orientation A1: u_strip_banks.*u_bank_a.*1.*u_ram is MY, planned R0' \
		$(METAL_LOGS)/negative-floorplan.log

# WITHDRAWN CELLS
metal-check-withdrawn: $(KIT_WITHDRAWN) $(METAL_NETLIST) $(METAL_DIR)/final.v
	status=0; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(METAL_NETLIST) || status=1; \
	tclsh scripts/check_withdrawn.tcl $(KIT_WITHDRAWN) $(METAL_DIR)/final.v || status=1; \
	exit $$status

# MACRO CLOCK GATES
metal-check-gates: $(METAL_DIR)/final.def
	DEF_FILE=$(METAL_DIR)/final.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl

# The history macro's clock pin moved from its gate's output onto the gate's clock input must fail the
# structure, as the tree buffer behind each gate did on the speed grade's first layout.
metal-check-gates-negative: $(METAL_DIR)/final.def | $(METAL_LOGS) $(METAL_CASES)
	python3 tests/cases/make_gate_bypassed.py $(METAL_DIR)/final.def u_backend.u_hist.u_ram \
		u_backend.u_hist.u_clock_gate.u_icg $(METAL_CASES)/gate_bypassed.def
	@DEF_FILE=$(METAL_CASES)/gate_bypassed.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(METAL_LOGS)/negative-gates.log 2>&1; status=$$?; log=$(METAL_LOGS)/negative-gates.log; grep '^FAIL' $$log; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro clock gates gate_bypassed.def: u_backend.u_hist.u_ram: clock pin driven by [A-Za-z0-9_]*, not by a clock gate' $$log \
		&& grep -q '^FAIL macro clock gates gate_bypassed.def: 1 faults in 17 macros' $$log

# Judged by its own result line, because the script also fails where the gate structure fails
metal-check-gate-cells: $(METAL_DIR)/final.def | $(METAL_LOGS)
	@DEF_FILE=$(METAL_DIR)/final.def $(COMPACT_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(METAL_LOGS)/gate-cells.log 2>&1; grep '^[A-Z]* macro gate cells' $(METAL_LOGS)/gate-cells.log; \
		grep -q '^PASS macro gate cells final.def: each of the' $(METAL_LOGS)/gate-cells.log

# The history macro's gate made an ICGx4 and bank B0's moved 20 um east
metal-check-gate-cells-negative: $(METAL_DIR)/final.def | $(METAL_LOGS) $(METAL_CASES)
	awk '$$1 == "-" && $$2 == "u_backend.u_hist.u_clock_gate.u_icg" {$$3 = "ICGx4_ASAP7_75t_L"} \
		$$1 == "-" && $$2 == "u_strip_banks.u_bank_b\\[0\\].u_clock_gate.u_icg" {$$7 += 20000} {print}' \
		$(METAL_DIR)/final.def > $(METAL_CASES)/gates_moved.def
	@DEF_FILE=$(METAL_CASES)/gates_moved.def $(COMPACT_GATE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(METAL_LOGS)/negative-gate-cells.log 2>&1; status=$$?; log=$(METAL_LOGS)/negative-gate-cells.log; \
		grep '^FAIL macro gate cells' $$log; [ $$status -ne 0 ] \
		&& grep -q '^FAIL macro gate cells gates_moved.def: u_backend.u_hist.u_ram: gate .* is ICGx4_ASAP7_75t_L, weaker than $(MACRO_GATE_CELL)' $$log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: u_strip_banks.u_bank_b.*0.*u_ram: gate .* stands 2[0-9.]* um from the clock pin' $$log \
		&& grep -q '^FAIL macro gate cells gates_moved.def: [0-9]* faults in 17 macros' $$log

# SPARE CELLS
# The used spares against the change list, the remaining ones against their ties, and both lists
# together against the area derivative's spare list
METAL_SPARE_SETTINGS = SPARE_LIST=$(METAL_DIR)/spares.txt START_SPARE_LIST=$(COMPACT_DIR)/spares.txt \
	CHANGE_LIST=$(METAL_DIR)/change_list.txt SPARE_TIE=$(COMPACT_SPARE_TIE)
METAL_SPARE_INPUTS = $(METAL_DIR)/final.def $(METAL_DIR)/spares.txt $(COMPACT_DIR)/spares.txt $(METAL_DIR)/change_list.txt

metal-check-spares: $(METAL_SPARE_INPUTS)
	DEF_FILE=$(METAL_DIR)/final.def $(METAL_SPARE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_used_spares.tcl

# A copy of the DEF with the output of one used spare gate left open and one input of a remaining NAND2x1
# taken off its tie net must fail both the used and the remaining spares.
metal-check-spares-negative: $(METAL_SPARE_INPUTS) | $(METAL_LOGS) $(METAL_CASES)
	python3 tests/cases/make_bad_spare_use.py $(METAL_DIR)/final.def $(METAL_DIR)/change_list.txt $(METAL_DIR)/spares.txt \
		$(METAL_CASES)/bad_spare_use.def
	@DEF_FILE=$(METAL_CASES)/bad_spare_use.def $(METAL_SPARE_SETTINGS) openroad -no_init -no_splash -exit scripts/check_used_spares.tcl \
		> $(METAL_LOGS)/negative-spares.log 2>&1; status=$$?; log=$(METAL_LOGS)/negative-spares.log; grep '^FAIL' $$log; \
		[ $$status -ne 0 ] \
		&& grep -q '^FAIL spare use bad_spare_use.def: used: spare_g[0-9]*_[A-Za-z0-9]* output Y is unconnected' $$log \
		&& grep -q '^FAIL spare use bad_spare_use.def: remaining: spare_g[0-9]*_NAND2x1 pin [AB] is unconnected, not on its group.s tie net' $$log \
		&& grep -q '^FAIL spare use bad_spare_use.def: [0-9]* faults' $$log

# FROZEN NETS
# The except list of the sign-off configuration's [frozen] table against the nets that the ECO changed
METAL_CHANGED_NETS = $(METAL_DIR)/changed_nets.txt

metal-check-frozen-nets: $(METAL_CONFIG) $(METAL_CHANGED_NETS)
	python3 scripts/check_frozen_nets.py $(METAL_CONFIG) $(METAL_CHANGED_NETS)

# A copy of the configuration with the first changed net dropped from the list must fail.
metal-check-frozen-nets-negative: $(METAL_CONFIG) $(METAL_CHANGED_NETS) | $(METAL_LOGS) $(METAL_CASES)
	net=$$(awk '!/^#/ && NF {print $$1; exit}' $(METAL_CHANGED_NETS)); \
		sed "0,/\"$$net\", */s///" $(METAL_CONFIG) > $(METAL_CASES)/net_dropped.toml; \
		! cmp -s $(METAL_CONFIG) $(METAL_CASES)/net_dropped.toml
	@python3 scripts/check_frozen_nets.py $(METAL_CASES)/net_dropped.toml $(METAL_CHANGED_NETS) \
		> $(METAL_LOGS)/negative-frozen-nets.log 2>&1; status=$$?; log=$(METAL_LOGS)/negative-frozen-nets.log; grep '^FAIL' $$log; \
		[ $$status -ne 0 ] && grep -q '^FAIL frozen nets net_dropped.toml: .* changed, not in the except list: ' $$log

# MASK CHANGES
# Each GDS layer that differs from the area derivative's, with the area of the change. A layer below V1
# fails unless it is named here with its cause (METAL_MASK_CAUSES, LAYER=CAUSE). None is named, because
# no cell changes.
METAL_LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
METAL_MASK_CAUSES =

metal-check-masks: $(COMPACT_DIR)/final.gds | $(METAL_LOGS)
	test -s $(METAL_DIR)/final.gds
	python3 scripts/mask_changes.py $(COMPACT_DIR)/final.gds $(METAL_DIR)/final.gds $(METAL_LAYER_PROPERTIES) \
		$(METAL_CHECKS_DIR)/mask_changes.txt $(METAL_MASK_CAUSES)

# A copy of this level's GDS with one extra M1 rectangle in the top cell must fail on M1.
metal-check-masks-negative: $(COMPACT_DIR)/final.gds | $(METAL_LOGS) $(METAL_CASES)
	test -s $(METAL_DIR)/final.gds
	python3 tests/cases/make_extra_m1.py $(METAL_DIR)/final.gds $(METAL_CASES)/extra_m1.gds
	@python3 scripts/mask_changes.py $(COMPACT_DIR)/final.gds $(METAL_CASES)/extra_m1.gds $(METAL_LAYER_PROPERTIES) \
		$(METAL_CASES)/extra_m1_changes.txt $(METAL_MASK_CAUSES) > $(METAL_LOGS)/negative-masks.log 2>&1; \
		status=$$?; log=$(METAL_LOGS)/negative-masks.log; grep '^FAIL' $$log; \
		[ $$status -ne 0 ] && grep -q '^FAIL mask changes: M1 (19/0) is below V1 and differs by' $$log

# EQUIVALENCE
# The routed netlist against the RTL with both patches, with the synthesis of that RTL (make metal-synth)
# giving the hints. The used spare flops are renamed after the registers that they implement, as that
# synthesis names them, because the proof pairs registers by name. With their spare names it ended
# without an answer after about 180 s.
METAL_EQUIVALENCE_DIR = $(METAL_CHECKS_DIR)/equivalence
METAL_ROUTED_NETLIST = $(METAL_CHECKS_DIR)/routed.v
METAL_EQUIVALENCE_NETLIST = $(METAL_CHECKS_DIR)/equivalence.v
METAL_HINTS = $(METAL_SYNTH_DIR)/synth/stages

$(METAL_ROUTED_NETLIST): FLOW_THREADS = $(CHECK_THREADS)
$(METAL_ROUTED_NETLIST): $(METAL_DIR)/final.def $(FLOW_DIR)/eco_equivalence_netlist.tcl | $(METAL_LOGS)
	test -s $(METAL_DIR)/final.odb
	BUILD_DIR=$(METAL_DIR) LIB_FILES="$(KIT_LIB_FILES)" EQUIVALENCE_NETLIST=$@ \
		$(PNR_RUN) $(FLOW_DIR)/eco_equivalence_netlist.tcl > $(METAL_LOGS)/equivalence_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(METAL_LOGS)/equivalence_netlist.log; exit 1; }

$(METAL_EQUIVALENCE_NETLIST): $(METAL_ROUTED_NETLIST) $(METAL_DIR)/change_list.txt $(METAL_NETLIST) scripts/name_used_flops.py
	python3 scripts/name_used_flops.py $(METAL_ROUTED_NETLIST) $(METAL_DIR)/change_list.txt $(METAL_NETLIST) $@ \
		$(METAL_REGISTERS) || { rm -f $@; exit 1; }

metal-equivalence: $(METAL_EQUIVALENCE_NETLIST) $(METAL_NETLIST) kit
	test -s $(METAL_DESIGN) && test -d $(METAL_HINTS)
	$(METAL_EQUIVALENCE_RUN)

# A copy of that netlist with the NAND2x1 spare that merges CONTROL into bit 0 of the read data made a NOR2x1
# must be found unequal, so that the proof is seen to reach the reconnected spares. The same change on the
# edge term's NAND2x1 left the proof without an answer after 143 s.
METAL_EQUIVALENCE_NEGATIVE_DIR = $(METAL_CHECKS_DIR)/equivalence_negative
METAL_EQUIVALENCE_BAD_NETLIST = $(METAL_CASES)/nor_for_nand.v

metal-equivalence-negative: $(METAL_EQUIVALENCE_NETLIST) $(METAL_NETLIST) kit | $(METAL_CASES)
	test -s $(METAL_DESIGN) && test -d $(METAL_HINTS)
	spare=$$(awk -F'\t' '$$3 == "read_0_value" && $$2 ~ /^NAND2x1_/ {print $$1}' $(METAL_DIR)/change_list.txt); \
		[ -n "$$spare" ] && sed "s/^ NAND2x1_ASAP7_75t_\([LR]\) $$spare (/ NOR2x1_ASAP7_75t_\1 $$spare (/" \
		$(METAL_EQUIVALENCE_NETLIST) > $(METAL_EQUIVALENCE_BAD_NETLIST)
	! cmp -s $(METAL_EQUIVALENCE_NETLIST) $(METAL_EQUIVALENCE_BAD_NETLIST)
	$(METAL_EQUIVALENCE_NEGATIVE_RUN)
