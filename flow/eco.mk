ECO_DIR = build/sae_eco
ECO_START = build/sae/final.odb
ECO_START_SPEF = build/sae/final.spef
ECO_DONT_USE = $(DONT_USE_CELLS)
ECO_SETUP_MARGIN = 20
ECO_HOLD_MARGIN = 5

# The ECO runs on the updated kit's Liberty and layer RC, and writes into its own folder.
ECO_ENV = BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) LIB_FILES="$(KIT_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" \
	KIT_SET_RC=$(KIT_SET_RC) KIT_RCX_RULES=$(KIT_RCX_RULES) KIT_WITHDRAWN=$(KIT_WITHDRAWN) ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_SETUP = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl
ECO_KIT = $(KIT_LIB_FILES) $(KIT_FAST_LIB_FILES) $(KIT_SET_RC) $(KIT_RCX_RULES) $(KIT_WITHDRAWN)
ECO_SETTINGS = $(LIBRARY_SETTINGS) $(PLACE_SETTINGS) $(ECO_DONT_USE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)

.PHONY: eco eco-replace eco-repair eco-gds eco-synth eco-placed

eco-placed: $(ECO_DIR)/stitch.def

eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

eco-replace: $(ECO_DIR)/replace.odb
eco-repair: $(ECO_DIR)/repair.odb
eco: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/logs:
	mkdir -p $@

$(ECO_DIR)/synth/inputs.sha: $(NETLIST) kit FORCE | $(ECO_DIR)/logs
	@mkdir -p $(ECO_DIR)/synth
	@$(STAMP) $@ $(NETLIST) $(KIT_WITHDRAWN) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/eco_synth.tcl -- $(LIBRARY_SETTINGS)

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha
	BUILD_DIR=$(ECO_DIR) LIB_FILES="$(KIT_LIB_FILES)" KIT_WITHDRAWN=$(KIT_WITHDRAWN) \
		$(PNR_RUN) $(FLOW_DIR)/eco_synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }

$(ECO_DIR)/slack.sha: $(ECO_START) kit FORCE | $(ECO_DIR)/logs
	@$(STAMP) $@ $(ECO_START) $(ECO_START_SPEF) $(KIT_WITHDRAWN) $(SETUP) $(FLOW_DIR)/eco_slack.tcl -- $(LIBRARY_SETTINGS)

$(ECO_DIR)/input_slack.tsv: $(ECO_DIR)/slack.sha
	@start=$$(date +%s); echo "eco slack"; \
	if BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) KIT_WITHDRAWN=$(KIT_WITHDRAWN) \
		$(PNR_RUN) $(FLOW_DIR)/eco_slack.tcl > $(ECO_DIR)/logs/slack.log 2>&1; then \
		echo "slack $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt; \
	else \
		tail -40 $(ECO_DIR)/logs/slack.log; exit 1; \
	fi

$(ECO_DIR)/replace.sha: $(ECO_DIR)/input_slack.tsv $(ECO_START) kit FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_DIR)/input_slack.tsv $(ECO_KIT) $(ECO_SETUP) $(FLOW_DIR)/eco_replace.tcl -- $(ECO_SETTINGS)

$(ECO_DIR)/repair.sha: $(ECO_DIR)/replace.odb FORCE
	@$(STAMP) $@ $< $(ECO_KIT) $(ECO_SETUP) $(FLOW_DIR)/eco_repair.tcl -- $(ECO_SETTINGS)

$(ECO_DIR)/final.sha: $(ECO_DIR)/repair.odb FORCE
	@$(STAMP) $@ $< $(ECO_KIT) $(ECO_SETUP) $(FLOW_DIR)/eco_finish.tcl -- $(ECO_SETTINGS) $(FILL_CELLS)

eco_stage = @start=$$(date +%s); echo "eco $(1)"; \
	if env $(ECO_ENV) $(PNR_RUN) $(FLOW_DIR)/eco_$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1; then \
		echo "$(1) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt; \
	else \
		tail -40 $(ECO_DIR)/logs/$(1).log; exit 1; \
	fi

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_DIR)/final.def PICTURE=$@ \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1

# CONTINUOUS INTEGRATION
$(ECO_DIR)/stitch.sha: $(BUILD_DIR)/stitch.odb kit FORCE | $(ECO_DIR)/logs
	@$(STAMP) $@ $(BUILD_DIR)/stitch.odb $(KIT_WITHDRAWN) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/eco_placed.tcl -- $(LIBRARY_SETTINGS)

$(ECO_DIR)/stitch.def: $(ECO_DIR)/stitch.sha
	BUILD_DIR=$(ECO_DIR) ECO_PLACED_START=$(BUILD_DIR)/stitch.odb LIB_FILES="$(KIT_LIB_FILES)" KIT_WITHDRAWN=$(KIT_WITHDRAWN) \
		$(PNR_RUN) $(FLOW_DIR)/eco_placed.tcl > $(ECO_DIR)/logs/placed.log 2>&1 || { tail -20 $(ECO_DIR)/logs/placed.log; exit 1; }

$(ECO_DIR)/replace.odb: $(ECO_DIR)/replace.sha
	$(call eco_stage,replace)

$(ECO_DIR)/repair.odb: $(ECO_DIR)/repair.sha
	$(call eco_stage,repair)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha
	$(call eco_stage,finish)

.PRECIOUS: $(ECO_DIR)/%.sha $(ECO_DIR)/%.odb $(ECO_DIR)/input_slack.tsv

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	sed '/<lef-files>/d; /<\/lefdef>/i $(foreach lef,$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(ECO_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1

# OWN CHECKS
# The base's own checks, run on the ECO layout with the updated kit, the kit check and the withdrawn-cell check
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth/$(DESIGN).v CHECKS_DIR=build/checks-eco \
	INSERTION_LIBS=kit_lib_files

.PHONY: eco-checks eco-check-floorplan eco-check-floorplan-negative

eco-checks: $(ECO_DIR)/final.gds $(ECO_DIR)/synth/$(DESIGN).v
	status=0; \
	$(MAKE) --no-print-directory -j1 check-reset check-scan check-vt check-insertion $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-kit check-kit-negative || status=1; \
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_NETLIST=$(ECO_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan eco-check-floorplan-negative || status=1; \
	$(MAKE) --no-print-directory eco-check-clock-tree eco-check-clock-tree-negative || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

eco-check-floorplan: $(ECO_DIR)/final.odb
	DEF_FILE=$(ECO_DIR)/final.def FLOORPLAN_REPORT=$(BUILD_DIR)/floorplan.txt CHECKS=all \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The clock tree keeps its buffers and gates, flavour included, their places and every net's loads. A
# layout without a tree, and the ECO layout with one clock gate made LVT, must fail the comparison.
ECO_CLOCK_TREE_DIR = build/checks-eco/clock_tree

clock_tree_dump = DEF_FILE=$(1) CLOCK_TREE_FILE=$(2) openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $(2:.txt=.log) 2>&1
eco_clock_tree_dump = CLOCK_TREE_FLAVOURS=1 $(call clock_tree_dump,$(1),$(2))

.PHONY: eco-check-clock-tree eco-check-clock-tree-negative

eco-check-clock-tree: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CLOCK_TREE_DIR)
	@$(call eco_clock_tree_dump,$(BUILD_DIR)/final.def,$(ECO_CLOCK_TREE_DIR)/frozen.txt)
	@$(call eco_clock_tree_dump,$(ECO_DIR)/final.def,$(ECO_CLOCK_TREE_DIR)/eco.txt)
	@if [ ! -s $(ECO_CLOCK_TREE_DIR)/frozen.txt ] || [ ! -s $(ECO_CLOCK_TREE_DIR)/eco.txt ]; then \
		echo "FAIL clock tree: no dump written"; exit 1; fi
	@if diff $(ECO_CLOCK_TREE_DIR)/frozen.txt $(ECO_CLOCK_TREE_DIR)/eco.txt > $(ECO_CLOCK_TREE_DIR)/diff.txt; then \
		echo "PASS clock tree: $$(grep -c '^cell ' $(ECO_CLOCK_TREE_DIR)/eco.txt) cells and $$(grep -c '^net ' $(ECO_CLOCK_TREE_DIR)/eco.txt) nets as frozen"; \
	else echo "FAIL clock tree: $$(grep -c '^[<>]' $(ECO_CLOCK_TREE_DIR)/diff.txt) lines differ, see $(ECO_CLOCK_TREE_DIR)/diff.txt"; exit 1; fi

eco-check-clock-tree-negative: $(BUILD_DIR)/place.odb $(BUILD_DIR)/final.odb $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CLOCK_TREE_DIR)
	@$(call eco_clock_tree_dump,$(BUILD_DIR)/final.def,$(ECO_CLOCK_TREE_DIR)/frozen.txt)
	@$(call eco_clock_tree_dump,$(BUILD_DIR)/place.def,$(ECO_CLOCK_TREE_DIR)/untreed.txt)
	@! diff -q $(ECO_CLOCK_TREE_DIR)/frozen.txt $(ECO_CLOCK_TREE_DIR)/untreed.txt > /dev/null && \
		echo "FAIL clock tree (expected): the placement before the tree differs from the frozen tree"
	@awk '/^COMPONENTS/ {inside = 1} inside && !done && $$1 == "-" && $$3 ~ /^ICG.*_SL$$/ {sub(/_SL$$/, "_L", $$3); done = 1} {print}' \
		$(ECO_DIR)/final.def > $(ECO_CLOCK_TREE_DIR)/lvt_gate.def
	@$(call eco_clock_tree_dump,$(ECO_CLOCK_TREE_DIR)/lvt_gate.def,$(ECO_CLOCK_TREE_DIR)/lvt_gate.txt)
	@diff $(ECO_CLOCK_TREE_DIR)/frozen.txt $(ECO_CLOCK_TREE_DIR)/lvt_gate.txt > $(ECO_CLOCK_TREE_DIR)/lvt_gate.diff; \
		[ $$? -eq 1 ] && grep -q '^> cell \S* ICG\S*_ASAP7_75t_L ' $(ECO_CLOCK_TREE_DIR)/lvt_gate.diff && \
		echo "FAIL clock tree (expected): $$(grep -c '^[<>]' $(ECO_CLOCK_TREE_DIR)/lvt_gate.diff) lines differ with $$(grep -m1 -o '^> cell \S*' $(ECO_CLOCK_TREE_DIR)/lvt_gate.diff | cut -c8-) made LVT"

# EQUIVALENCE
.PHONY: eco-equivalence

$(ECO_DIR)/equivalence.v: $(ECO_DIR)/final.odb $(FLOW_DIR)/eco_equivalence_netlist.tcl
	BUILD_DIR=$(ECO_DIR) LIB_FILES="$(KIT_LIB_FILES)" EQUIVALENCE_NETLIST=$@ \
		$(PNR_RUN) $(FLOW_DIR)/eco_equivalence_netlist.tcl > $(ECO_DIR)/logs/equivalence_netlist.log 2>&1

eco-equivalence: $(ECO_DIR)/equivalence.v $(ECO_DIR)/synth/$(DESIGN).v
	$(ECO_EQUIVALENCE_RUN)

# A signal wire lifted from M7 to M8 must fail the floorplan check's layer rule.
eco-check-floorplan-negative: $(ECO_DIR)/final.odb
	@mkdir -p build/checks-eco/logs
	@awk '/^NETS/ {nets = 1} nets && !done && / NEW M7 / {sub(/ NEW M7 /, " NEW M8 "); done = 1} {print}' \
		$(ECO_DIR)/final.def > build/checks-eco/high_wire.def
	@DEF_FILE=build/checks-eco/high_wire.def CHECKS=layers openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> build/checks-eco/logs/negative-floorplan.log 2>&1; status=$$?; grep '^FAIL' build/checks-eco/logs/negative-floorplan.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL layers signal wires: [1-9][0-9]* signal wire shapes above M7' build/checks-eco/logs/negative-floorplan.log
