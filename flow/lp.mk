# LEVEL sae_lp: MACRO CLOCK GATING ON THE ROUTED KIT-UPDATE ECO
# The RTL change is a patch that make applies to a copy of the frozen RTL, so that rtl/ and the two
# released levels stay as they are. The layout change is a scripted ECO on the routed database of the
# kit-update ECO, under the updated kit, in its own folder.
LP_DIR = build/sae_lp
LP_PATCH = eco/sae_lp.patch
LP_RTL_DIR = $(LP_DIR)/rtl
LP_RTL_FILES = $(addprefix $(LP_DIR)/,$(RTL_FILES))
LP_DESIGN = $(LP_DIR)/design.json
LP_START = $(ECO_DIR)/final.odb
LP_START_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
# The gate that replaces a macro's leaf buffer drives the macro's 25 fF clock pin as the BUFx12 did. The
# synthesized netlist keeps the wrapper's own ICGx1, since equivalence ignores drive strength.
LP_GATE_CELL = ICGx5_ASAP7_75t_L
LP_SYNTH_GATE_CELL = ICGx1_ASAP7_75t_L
# Slew margin, in percent, of the test-enable repair, for the distance between the layout's estimate and
# sign-off's extraction
LP_SLEW_MARGIN = 15
LP_SETUP = $(ECO_SETUP) $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/netlist.tcl $(FLOW_DIR)/lp_common.tcl
LP_SETTINGS = $(ECO_SETTINGS) $(LP_GATE_CELL) $(LP_SLEW_MARGIN)

LP_ENV = BUILD_DIR=$(LP_DIR) LP_START=$(LP_START) LP_GATE_CELL=$(LP_GATE_CELL) LP_SLEW_MARGIN=$(LP_SLEW_MARGIN) \
	LIB_FILES="$(KIT_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" \
	KIT_SET_RC=$(KIT_SET_RC) KIT_RCX_RULES=$(KIT_RCX_RULES) KIT_WITHDRAWN=$(KIT_WITHDRAWN) ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: lp-rtl lp-synth lp-replace lp-repair lp lp-gds

lp-rtl: $(LP_DESIGN)
lp-synth: $(LP_DIR)/synth/$(DESIGN).v
lp-replace: $(LP_DIR)/replace.odb
lp-repair: $(LP_DIR)/repair.odb
lp: $(LP_DIR)/final.odb
lp-gds: $(LP_DIR)/final.gds

$(LP_DIR)/logs:
	mkdir -p $@

# PATCHED RTL
# The copy of the RTL with the patch applied, and a design file that names it; everything else in the
# design file, the bench above all, is design.json's.
$(LP_DIR)/rtl.sha: FORCE | $(LP_DIR)/logs
	@$(STAMP) $@ $(RTL_FILES) $(LP_PATCH) design.json flow/lp_design.py

$(LP_DESIGN): $(LP_DIR)/rtl.sha
	rm -rf $(LP_RTL_DIR) && mkdir -p $(LP_RTL_DIR)
	cp $(RTL_FILES) $(LP_RTL_DIR)/
	patch --no-backup-if-mismatch -s -p1 -d $(LP_DIR) < $(LP_PATCH)
	python3 flow/lp_design.py design.json $(LP_DIR) $@

# SYNTHESIZED NETLIST
$(LP_DIR)/synth/inputs.sha: $(LP_START_NETLIST) kit FORCE | $(LP_DIR)/logs
	@mkdir -p $(LP_DIR)/synth
	@$(STAMP) $@ $(LP_START_NETLIST) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/netlist.tcl \
		$(FLOW_DIR)/lp_common.tcl $(FLOW_DIR)/lp_synth.tcl -- $(LIBRARY_SETTINGS) $(LP_SYNTH_GATE_CELL)

$(LP_DIR)/synth/$(DESIGN).v: $(LP_DIR)/synth/inputs.sha
	BUILD_DIR=$(LP_DIR) LIB_FILES="$(KIT_LIB_FILES)" LP_START_NETLIST=$(LP_START_NETLIST) LP_SYNTH_GATE_CELL=$(LP_SYNTH_GATE_CELL) \
		$(PNR_RUN) $(FLOW_DIR)/lp_synth.tcl > $(LP_DIR)/logs/synth.log 2>&1 || { tail -20 $(LP_DIR)/logs/synth.log; exit 1; }

# ECO STAGES
# replace: the gates in the leaf buffers' places; repair and finish are the kit-update ECO's own stages,
# run in this level's folder on its databases.
$(LP_DIR)/replace.sha: $(LP_START) kit FORCE | $(LP_DIR)/logs
	@$(STAMP) $@ $(LP_START) $(ECO_KIT) $(LP_SETUP) $(FLOW_DIR)/lp_replace.tcl -- $(LP_SETTINGS)

$(LP_DIR)/repair.sha: $(LP_DIR)/replace.odb FORCE
	@$(STAMP) $@ $< $(ECO_KIT) $(ECO_SETUP) $(FLOW_DIR)/eco_repair.tcl -- $(LP_SETTINGS)

$(LP_DIR)/final.sha: $(LP_DIR)/repair.odb FORCE
	@$(STAMP) $@ $< $(ECO_KIT) $(ECO_SETUP) $(FLOW_DIR)/eco_finish.tcl -- $(LP_SETTINGS) $(FILL_CELLS)

lp_stage = @start=$$(date +%s); echo "sae_lp $(2)"; \
	if env $(LP_ENV) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(LP_DIR)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(LP_DIR)/logs/times.txt; \
	else \
		tail -40 $(LP_DIR)/logs/$(2).log; exit 1; \
	fi

$(LP_DIR)/replace.odb: $(LP_DIR)/replace.sha
	$(call lp_stage,lp_replace,replace)

$(LP_DIR)/repair.odb: $(LP_DIR)/repair.sha
	$(call lp_stage,eco_repair,repair)

$(LP_DIR)/final.odb: $(LP_DIR)/final.sha
	$(call lp_stage,eco_finish,finish)

.PRECIOUS: $(LP_DIR)/%.sha $(LP_DIR)/%.odb

$(LP_DIR)/final.gds: $(LP_DIR)/final.odb
	sed '/<lef-files>/d; /<\/lefdef>/i $(foreach lef,$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(LP_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(LP_DIR)/final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(LP_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LP_DIR)/logs/gds.log 2>&1

$(LP_DIR)/final.png: $(LP_DIR)/final.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LP_DIR)/final.def PICTURE=$@ \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LP_DIR)/logs/picture.log 2>&1

# OWN CHECKS
# The kit-update ECO's own checks, run on this level with the updated kit, the four-state reset on the
# patched RTL, and the gate-structure check, which must fail on the kit-update ECO's layout.
LP_CHECKS_DIR = build/checks-lp
LP_CHECK_SETTINGS = BUILD_DIR=$(LP_DIR) NETLIST=$(LP_DIR)/synth/$(DESIGN).v CHECKS_DIR=$(LP_CHECKS_DIR) \
	INSERTION_LIBS=kit_lib_files
LP_CLOCK_TREE_DIR = $(LP_CHECKS_DIR)/clock_tree

.PHONY: lp-checks lp-check-reset lp-check-floorplan lp-check-clock-tree lp-check-clock-tree-negative
.PHONY: lp-check-gates lp-check-gates-negative lp-equivalence

lp-checks: $(LP_DIR)/final.gds $(LP_DIR)/synth/$(DESIGN).v $(LP_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory lp-check-reset || status=1; \
	$(MAKE) --no-print-directory -j1 check-scan check-vt check-insertion $(LP_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_NETLIST=$(LP_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory lp-check-floorplan || status=1; \
	$(MAKE) --no-print-directory lp-check-clock-tree lp-check-clock-tree-negative || status=1; \
	$(MAKE) --no-print-directory lp-check-gates lp-check-gates-negative || status=1; \
	$(MAKE) --no-print-directory lp-equivalence || status=1; \
	exit $$status

lp-check-reset: $(LP_DIR)/synth/$(DESIGN).v $(LP_DIR)/final.odb
	scripts/four_state_reset.sh --patch $(LP_PATCH) --name lp_rtl
	scripts/four_state_reset.sh --netlist $(LP_DIR)/synth/$(DESIGN).v --name lp_synth
	scripts/four_state_reset.sh --netlist $(LP_DIR)/final.v --name lp_final

lp-check-floorplan: $(LP_DIR)/final.odb
	DEF_FILE=$(LP_DIR)/final.def FLOORPLAN_REPORT=$(BUILD_DIR)/floorplan.txt CHECKS=all \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The clock tree against its start, the kit-update ECO's: equal but for each macro's leaf buffer, which
# its wrapper's gate replaces. The start compared with itself has no gates and must fail.
lp-check-clock-tree: $(LP_DIR)/final.odb $(ECO_DIR)/final.odb
	@mkdir -p $(LP_CLOCK_TREE_DIR)
	@$(call clock_tree_dump,$(ECO_DIR)/final.def,$(LP_CLOCK_TREE_DIR)/start.txt)
	@$(call clock_tree_dump,$(LP_DIR)/final.def,$(LP_CLOCK_TREE_DIR)/lp.txt)
	python3 scripts/compare_gated_clock_tree.py $(LP_CLOCK_TREE_DIR)/start.txt $(LP_CLOCK_TREE_DIR)/lp.txt

lp-check-clock-tree-negative: $(ECO_DIR)/final.odb
	@mkdir -p $(LP_CLOCK_TREE_DIR)
	@$(call clock_tree_dump,$(ECO_DIR)/final.def,$(LP_CLOCK_TREE_DIR)/start.txt)
	@python3 scripts/compare_gated_clock_tree.py $(LP_CLOCK_TREE_DIR)/start.txt $(LP_CLOCK_TREE_DIR)/start.txt \
		> $(LP_CLOCK_TREE_DIR)/negative.txt; status=$$?; tail -1 $(LP_CLOCK_TREE_DIR)/negative.txt; \
		[ $$status -ne 0 ] && grep -q '^FAIL clock tree: gate .* is not in the ECO' $(LP_CLOCK_TREE_DIR)/negative.txt

# Every macro's clock pin behind a clock gate on its own access enable and on test_mode. The
# kit-update ECO's layout, whose macros hang on plain leaf buffers, must fail it for all 17.
lp-check-gates: $(LP_DIR)/final.odb
	DEF_FILE=$(LP_DIR)/final.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl

lp-check-gates-negative: $(ECO_DIR)/final.odb
	@mkdir -p $(LP_CHECKS_DIR)/logs
	@DEF_FILE=$(ECO_DIR)/final.def openroad -no_init -no_splash -exit scripts/check_macro_gates.tcl \
		> $(LP_CHECKS_DIR)/logs/negative-gates.log 2>&1; status=$$?; grep '^FAIL' $(LP_CHECKS_DIR)/logs/negative-gates.log | tail -1; \
		[ $$status -ne 0 ] && grep -q '^FAIL macro clock gates final.def: 17 faults in 17 macros' $(LP_CHECKS_DIR)/logs/negative-gates.log

# EQUIVALENCE
# The routed netlist against the patched RTL
$(LP_DIR)/equivalence.v: $(LP_DIR)/final.odb $(FLOW_DIR)/eco_equivalence_netlist.tcl
	BUILD_DIR=$(LP_DIR) LIB_FILES="$(KIT_LIB_FILES)" EQUIVALENCE_NETLIST=$@ \
		$(PNR_RUN) $(FLOW_DIR)/eco_equivalence_netlist.tcl > $(LP_DIR)/logs/equivalence_netlist.log 2>&1

lp-equivalence: $(LP_DIR)/equivalence.v $(LP_DIR)/synth/$(DESIGN).v $(LP_DESIGN)
	$(LP_EQUIVALENCE_RUN)

# CONTINUOUS INTEGRATION
# This level's constraints on the kit-update ECO's stitched placement with the macro clock gates
$(LP_DIR)/stitch.sha: $(ECO_DIR)/stitch.def FORCE | $(LP_DIR)/logs
	@$(STAMP) $@ $(ECO_DIR)/stitch.def $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/netlist.tcl \
		$(FLOW_DIR)/lp_common.tcl $(FLOW_DIR)/lp_placed.tcl -- $(LIBRARY_SETTINGS) $(LP_GATE_CELL)

$(LP_DIR)/stitch.def: $(LP_DIR)/stitch.sha
	BUILD_DIR=$(LP_DIR) LP_PLACED_START=$(ECO_DIR)/stitch.def LP_GATE_CELL=$(LP_GATE_CELL) LIB_FILES="$(KIT_LIB_FILES)" \
		$(PNR_RUN) $(FLOW_DIR)/lp_placed.tcl > $(LP_DIR)/logs/placed.log 2>&1 || { tail -20 $(LP_DIR)/logs/placed.log; exit 1; }

# A script of one's own in this level's settings: make lp-run-script SCRIPT=FILE
.PHONY: lp-run-script
lp-run-script:
	env $(LP_ENV) $(PNR_RUN) $(SCRIPT)
