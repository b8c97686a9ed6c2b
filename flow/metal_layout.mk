# LEVEL sae_metal: THE LAYOUT
# Scripted stages from the routed area derivative. The gate list maps each statement of the RTL patch onto
# spare cells; the spare table, committed, names the spare instance of each gate; the stages reconnect those
# spares, route the changed nets alone with every other wire held, and finish the layout. No cell is added,
# removed, moved or resized.
METAL_CONFIG = signoff/sae_metal.toml
METAL_START = $(COMPACT_DIR)/final.odb
METAL_START_DEF = $(COMPACT_DIR)/final.def
METAL_GATES = $(FLOW_DIR)/metal_gates.tcl
METAL_SPARE_TABLE = eco/sae_metal_spares.txt
METAL_LAYOUT_THREADS = 8
# Flops that must not end a scan chain: the one that receives the configuration crossing from reg_clk, and
# the two others without a reset, whose unknown value would reach a scan output after the reset.
METAL_OFF_CHAIN_ENDS = cfg_control held_control snap_control
# Reset nets that the change joins, whose shift-mode paths are timed before the spares are chosen
METAL_RESET_NETS = _041637_ net5473 _044955_ net3575 _045777_ _045778_ _053190_ _053222_

# The route stage keeps the change's new wires METAL_PROTECT_TRACKS tracks away from the nets of the port
# paths that the hand-off compares with the area derivative's (all but the register port, whose paths pass
# through the change), on their own layers and, from METAL_PROTECT_LOWEST up, above and below them. A path
# counts if it lies within METAL_PROTECT_WINDOW ps of its figure's worst.
METAL_PROTECT_PORTS = dwa dwb map
METAL_PROTECT_WINDOW = 10
METAL_PROTECT_TRACKS = 2
METAL_PROTECT_LOWEST = M3

# The stages run in the area derivative's settings (updated kit, its constraints) and write to this level's folder.
METAL_LAYOUT_SETTINGS = $(COMPACT_SETTINGS) FLOW_THREADS=$(METAL_LAYOUT_THREADS)
METAL_LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(METAL_LAYOUT_SETTINGS)

export METAL_PROTECT_PORTS METAL_PROTECT_WINDOW METAL_PROTECT_TRACKS METAL_PROTECT_LOWEST
export METAL_PROTECTED_NETS = $(METAL_DIR)/protected_nets.txt
export METAL_START METAL_START_DEF METAL_GATES METAL_OFF_CHAIN_ENDS METAL_RESET_NETS METAL_SPARE_TABLE METAL_RESET_REPORT
export METAL_SPARE_LIST = $(COMPACT_DIR)/spares.txt
export METAL_START_SPEF = $(COMPACT_DIR)/final.spef

.PHONY: metal-spare-table metal-protected metal-connect metal-route metal-finish metal-gds metal-layout-stage

# SPARE TABLE
# Written into the build folder; make metal-spare-table-update copies it over the committed table, which
# the connection stage reads.
$(METAL_DIR)/spare_table.sha: $(METAL_START) kit FORCE | $(METAL_DIR)/logs
	@$(STAMP) $@ $(METAL_START) $(ECO_KIT) $(METAL_SPARE_LIST) $(METAL_START_SPEF) $(METAL_GATES) $(FLOW_DIR)/metal_spare_table.tcl \
		$(FLOW_DIR)/common.tcl $(FLOW_DIR)/netlist.tcl -- $(METAL_OFF_CHAIN_ENDS) $(METAL_RESET_NETS)

$(METAL_DIR)/spare_table.txt: $(METAL_DIR)/spare_table.sha
	@$(METAL_LAYOUT_MAKE) metal-layout-stage STAGE=spare_table SCRIPT=$(FLOW_DIR)/metal_spare_table.tcl \
		METAL_SPARE_TABLE=$@ METAL_RESET_REPORT=$(METAL_DIR)/reset_paths.txt

metal-spare-table: $(METAL_DIR)/spare_table.txt
	@if cmp -s $< $(METAL_SPARE_TABLE); then echo "spare table: equal to $(METAL_SPARE_TABLE)"; \
	else diff $(METAL_SPARE_TABLE) $< | head -20; echo "FAIL spare table: $(METAL_SPARE_TABLE) differs from the one the script writes"; exit 1; fi

metal-spare-table-update: $(METAL_DIR)/spare_table.txt
	cp $< $(METAL_SPARE_TABLE)

# STAGES
metal-layout-stage:
	@start=$$(date +%s); echo "sae_metal $(STAGE)"; \
	if BUILD_DIR=$(METAL_DIR) $(PNR_RUN) $(SCRIPT) > $(METAL_DIR)/logs/$(STAGE).log 2>&1; then \
		echo "$(STAGE) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(METAL_DIR)/logs/times.txt; \
	else \
		tail -40 $(METAL_DIR)/logs/$(STAGE).log; exit 1; \
	fi

$(METAL_DIR)/connect.sha: $(METAL_START) kit FORCE | $(METAL_DIR)/logs
	@$(STAMP) $@ $(METAL_START) $(ECO_KIT) $(METAL_SPARE_TABLE) $(METAL_GATES) $(FLOW_DIR)/metal_connect.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/netlist.tcl

$(METAL_DIR)/connect.odb: $(METAL_DIR)/connect.sha
	@$(METAL_LAYOUT_MAKE) metal-layout-stage STAGE=connect SCRIPT=$(FLOW_DIR)/metal_connect.tcl METAL_SPARE_TABLE=$(METAL_SPARE_TABLE)

# PROTECTED NETS
$(METAL_DIR)/protected.sha: $(METAL_DIR)/connect.odb kit FORCE
	@$(STAMP) $@ $(METAL_START) $(ECO_KIT) $(METAL_START_SPEF) $(SDC_FILE) $(KIT_SET_RC) $(METAL_DIR)/changed_nets.txt $(FLOW_DIR)/metal_protected_nets.tcl \
		$(FLOW_DIR)/common.tcl -- $(METAL_PROTECT_PORTS) $(METAL_PROTECT_WINDOW)

$(METAL_DIR)/protected_nets.txt: $(METAL_DIR)/protected.sha
	@$(METAL_LAYOUT_MAKE) metal-layout-stage STAGE=protected SCRIPT=$(FLOW_DIR)/metal_protected_nets.tcl \
		METAL_CHANGED_NETS=$(METAL_DIR)/changed_nets.txt

$(METAL_DIR)/route.sha: $(METAL_DIR)/connect.odb $(METAL_DIR)/protected_nets.txt kit FORCE
	@$(STAMP) $@ $(METAL_DIR)/connect.odb $(ECO_KIT) $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/protected_nets.txt \
		$(FLOW_DIR)/metal_route.tcl $(FLOW_DIR)/metal_held_wires.py $(FLOW_DIR)/common.tcl -- $(METAL_PROTECT_TRACKS) $(METAL_PROTECT_LOWEST)

# The routed DEF must hold every unchanged net's wiring exactly as the connected DEF does.
$(METAL_DIR)/route.odb: $(METAL_DIR)/route.sha
	@$(METAL_LAYOUT_MAKE) metal-layout-stage STAGE=route SCRIPT=$(FLOW_DIR)/metal_route.tcl
	python3 $(FLOW_DIR)/metal_held_wires.py $(METAL_DIR)/connect.def $(METAL_DIR)/route.def $(METAL_DIR)/changed_nets.txt \
		|| { rm -f $@; exit 1; }

$(METAL_DIR)/final.sha: $(METAL_DIR)/route.odb kit FORCE
	@$(STAMP) $@ $(METAL_DIR)/route.odb $(ECO_KIT) $(FLOW_DIR)/metal_finish.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/netlist.tcl \
		$(METAL_START_DEF) $(METAL_SPARE_LIST) $(RCX_RULES_FILE)

$(METAL_DIR)/final.odb: $(METAL_DIR)/final.sha
	@$(METAL_LAYOUT_MAKE) metal-layout-stage STAGE=finish SCRIPT=$(FLOW_DIR)/metal_finish.tcl

metal-connect: $(METAL_DIR)/connect.odb
metal-protected: $(METAL_DIR)/protected_nets.txt
metal-route: $(METAL_DIR)/route.odb
metal-finish: $(METAL_DIR)/final.odb
metal-gds: $(METAL_DIR)/final.gds

.PRECIOUS: $(METAL_DIR)/%.sha $(METAL_DIR)/%.odb

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb
	sed '/<lef-files>/d; /<\/lefdef>/i $(foreach lef,$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(METAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(METAL_DIR)/final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(METAL_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(METAL_DIR)/logs/gds.log 2>&1
