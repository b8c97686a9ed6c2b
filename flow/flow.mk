DESIGN ?= sae_top
LEVEL ?= sae
BUILD_DIR ?= build/$(LEVEL)
FLOW_DIR ?= flow
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_PARAMETERS ?= LANES=16 SCAN_CHAINS=12
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
# Layer RC of the layout's estimates and extraction rules of its final extraction
SET_RC_FILE ?= $(PLATFORM_DIR)/setRC.tcl
RCX_RULES_FILE ?= $(PLATFORM_DIR)/rcx_patterns.rules

# LIBRARIES
VT_TAGS = L R SL
VT_NAMES = LVT RVT SLVT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_MASTERS = fakeram_256x64 fakeram7_256x32
MACRO_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
lib_files = $(foreach vt,$(VT_NAMES), \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES = $(call lib_files,SS)
FAST_LIB_FILES = $(call lib_files,FF)

# SYNTHESIS
SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
# Flip-flops stay out of SLVT, which the kit update withdraws. The ECO then changes no register on the clock
# tree's leaves, whose start sign-off reads under the updated kit, where an SLVT flop has no Liberty.
SLVT_FLOPS = DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
SYNTH_DONT_USE = DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* $(SLVT_FLOPS)
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_RESETS = core_rst_n reg_rst_n
SYNTH_EFFORT = medium

# FLOORPLAN
PLACE_SITE = asap7sc7p5t
FP_UTILIZATION = 52
# The outline was frozen at RTL freeze, from the synthesis that gave 7,128.1 um2 of cells beside 10,533.6 um2
# of macros. At 52% starting utilization the core needs 33,964.8 um2. At an aspect of 1.46 its height is
# 152.5 um, rounded up to 153.36 um (71 steps of 8 rows), and its width is 33,964.8 / 153.36 = 221.47 um,
# rounded to 221.454 um (4,101 sites).
CORE_WIDTH = 221.454
CORE_HEIGHT = 153.36
FP_ASPECT_MAX = 1.5
FP_MARGIN = 2.16
FP_FLUSH_TOLERANCE = 0.05
FP_ABUT_SPACE = 0.072
FP_CHANNEL_MIN = 16
FP_MOUTH_DEPTH = 4
FP_NORTH_ROW = A0:MY channel A1:R0 A2:MY channel A3:R0 gap S0:MY channel S1:R0 M0:MY channel M1:R0
FP_SOUTH_ROW = B0:MY channel B1:R0 B2:MY channel B3:R0 B4:MY channel B5:R0 H:MY channel P0:MY channel P1:R0
MACRO_HALO = 1.0
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# POWER GRID
PDN_RAIL_PITCH = 0.54
PDN_STRAP_PITCH = 5.4
PDN_M7_PITCH = 7.2
PDN_TOP_PITCH = 5.4
PDN_TOP_WIDTH = 1.6
PDN_BUMP_PITCH = 50
PDN_BUMP_PAD = 16

# SCAN
SCAN_MAX_CHAIN = 1000
SCAN_REG_CHAINS = 11
SCAN_BAND = 10
# Size of a clock gate that drives a macro's clock pin alone, for the pin's 25 fF
MACRO_GATE_CELL = ICGx5_ASAP7_75t_L

# PLACEMENT
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M5
MAX_CLOCK_LAYER = M6
DONT_USE_CELLS = DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* $(SLVT_FLOPS)
PLACE_DENSITY = 0.60
PLACE_PAD = 1
GLOBAL_ROUTE_ADJUSTMENT = 0.25
SETUP_SLACK_MARGIN = 40
HOLD_SLACK_MARGIN = 10
MAX_UTILIZATION = 70

# CLOCK TREE
CTS_BUFFER = BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_CLOCK_LAYER = M5

# FINISHING
FILL_CELLS = $(foreach tag,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))

# STREAM
GDS_FILES = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_EMPTY_CELLS = fakeram.*

# CHECKS
ASYNC_INPUTS = core_rst_n reg_rst_n
SLVT_MAX_PCT = 25
SCAN_ENABLE_FANOUT = 64

# PICTURE
PICTURE = $(BUILD_DIR)/final.png

# LEVEL STAGES
# A level may replace the floorplan script, put a stage of its own between global placement and the chain
# stitch (the stitch then starts from it), and wrap the finishing stage in a script of its own that sources
# finish.tcl and adds to it (FINISH_EXTRA_SCRIPT, stamped beside finish.tcl). The defaults are the base
# flow's.
FLOORPLAN_SCRIPT ?= floorplan.tcl
STITCH_START ?= global
FINISH_SCRIPT ?= finish.tcl
# A level may have its stages time test mode as well (FLOW_TEST_MODE_FREE = 1, read in common.tcl).
FLOW_TEST_MODE_FREE ?= 0
FINISH_EXTRA_SCRIPT ?=

include tools/tools.mk
include $(FLOW_DIR)/kit.mk

export DESIGN BUILD_DIR FLOW_DIR FLOW_THREADS PLATFORM_DIR SDC_FILE SHIFT_SDC_FILE SET_RC_FILE RCX_RULES_FILE
export TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES MACRO_LIB_FILES FAST_LIB_FILES
export NETLIST PLACE_SITE FP_UTILIZATION CORE_WIDTH CORE_HEIGHT FP_ASPECT_MAX FP_MARGIN FP_FLUSH_TOLERANCE FP_ABUT_SPACE FP_CHANNEL_MIN FP_MOUTH_DEPTH
export FP_NORTH_ROW FP_SOUTH_ROW MACRO_HALO TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export PDN_RAIL_PITCH PDN_STRAP_PITCH PDN_M7_PITCH PDN_TOP_PITCH PDN_TOP_WIDTH PDN_BUMP_PITCH PDN_BUMP_PAD
export SCAN_MAX_CHAIN SCAN_REG_CHAINS SCAN_BAND MACRO_GATE_CELL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER MAX_CLOCK_LAYER DONT_USE_CELLS PLACE_DENSITY PLACE_PAD
export GLOBAL_ROUTE_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_UTILIZATION
export CTS_BUFFER CTS_ROOT_BUFFER CTS_CLOCK_LAYER FILL_CELLS ASYNC_INPUTS SLVT_MAX_PCT SCAN_ENABLE_FANOUT
export STITCH_START FINISH_EXTRA_SCRIPT FLOW_TEST_MODE_FREE

STAMP = $(FLOW_DIR)/stamp.sh
SETUP = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/memories.tcl $(FLOW_DIR)/netlist.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(SET_RC_FILE)
LIBRARY_SETTINGS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) \
	$(if $(filter 1,$(FLOW_TEST_MODE_FREE)),test-mode-free)
FLOORPLAN_SETTINGS = $(FP_UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) $(FP_ASPECT_MAX) $(FP_MARGIN) $(FP_FLUSH_TOLERANCE) $(FP_ABUT_SPACE) $(FP_CHANNEL_MIN) \
	$(FP_MOUTH_DEPTH) $(FP_NORTH_ROW) / $(FP_SOUTH_ROW) $(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) \
	$(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)
PDN_SETTINGS = $(PDN_RAIL_PITCH) $(PDN_STRAP_PITCH) $(PDN_M7_PITCH) $(PDN_TOP_PITCH) $(PDN_TOP_WIDTH) $(PDN_BUMP_PITCH) $(PDN_BUMP_PAD)
SCAN_SETTINGS = $(SCAN_MAX_CHAIN) $(SCAN_REG_CHAINS) $(SCAN_BAND) $(MACRO_GATE_CELL)
PLACE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_CLOCK_LAYER) $(PLACE_DENSITY) $(PLACE_PAD) \
	$(GLOBAL_ROUTE_ADJUSTMENT) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MAX_UTILIZATION)
CTS_SETTINGS = $(CTS_BUFFER) $(CTS_ROOT_BUFFER) $(CTS_CLOCK_LAYER) $(CTS_TOOL_ARGS) $(FAST_LIB_FILES)

.PHONY: synth floorplan pdn scan place-global stitch place cts route finish picture check-global check-floorplan synth-units run-script gds flow-clean FORCE

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place-global: $(BUILD_DIR)/global.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/logs:
	mkdir -p $@ $(SYNTH_DIR)

# STAGES
$(SYNTH_DIR)/inputs.sha: FORCE | $(BUILD_DIR)/logs
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) /opt/signoff/sdc.tcl -- \
		$(RTL_PARAMETERS) $(LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_TIE_LOW) $(SYNTH_TIE_HIGH) \
		$(SYNTH_RESETS) $(SYNTH_EFFORT) $(SYNTH_TOOL_SETTINGS)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_stage,synth,$(SYNTH_RUN))

$(BUILD_DIR)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(SETUP) $(FLOW_DIR)/$(FLOORPLAN_SCRIPT) -- $(LIBRARY_SETTINGS) $(FLOORPLAN_SETTINGS)

$(BUILD_DIR)/pdn.sha: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/pdn.tcl -- $(LIBRARY_SETTINGS) $(PDN_SETTINGS)

$(BUILD_DIR)/scan.sha: $(BUILD_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macro_gates.tcl -- $(LIBRARY_SETTINGS) $(SCAN_SETTINGS)

$(BUILD_DIR)/global.sha: $(BUILD_DIR)/scan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/place_global.tcl $(HOOK_PLACE) -- $(LIBRARY_SETTINGS) $(PLACE_SETTINGS)

$(BUILD_DIR)/stitch.sha: $(BUILD_DIR)/$(STITCH_START).odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/scan_stitch.tcl -- $(LIBRARY_SETTINGS) $(SCAN_SETTINGS)

$(BUILD_DIR)/place.sha: $(BUILD_DIR)/stitch.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/place.tcl $(HOOK_PLACE) -- $(LIBRARY_SETTINGS) $(PLACE_SETTINGS)

$(BUILD_DIR)/cts.sha: $(BUILD_DIR)/place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/cts.tcl $(HOOK_CTS) -- $(LIBRARY_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)

$(BUILD_DIR)/route.sha: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/route.tcl $(HOOK_ROUTE) -- $(LIBRARY_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)

$(BUILD_DIR)/final.sha: $(BUILD_DIR)/route.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/finish.tcl $(FINISH_EXTRA_SCRIPT) $(RCX_RULES_FILE) -- $(LIBRARY_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(FILL_CELLS)

run_stage = @start=$$(date +%s); echo "$(1): $(2)"; \
	if $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
		echo "$(1) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/times.txt; \
	else \
		tail -40 $(BUILD_DIR)/logs/$(1).log; exit 1; \
	fi

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.sha
	$(call run_stage,$*,$(PNR_RUN) $(FLOW_DIR)/$(stage_script_$*))

stage_script_floorplan = $(FLOORPLAN_SCRIPT)
stage_script_pdn = pdn.tcl
stage_script_scan = scan_swap.tcl
stage_script_global = place_global.tcl
stage_script_stitch = scan_stitch.tcl
stage_script_place = place.tcl
stage_script_cts = cts.tcl
stage_script_route = route.tcl
stage_script_final = $(FINISH_SCRIPT)

.PRECIOUS: $(BUILD_DIR)/%.sha $(BUILD_DIR)/%.odb

# STREAM
gds: $(BUILD_DIR)/final.gds

# The technology file names its LEF files relative to the DEF, so a copy with the full paths is made beside it.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	sed '/<lef-files>/d; /<\/lefdef>/i $(foreach lef,$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(BUILD_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1

# PICTURE AND CHECKS
picture: $(PICTURE)

$(PICTURE): $(BUILD_DIR)/final.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD_DIR)/final.def PICTURE=$@ \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1

$(BUILD_DIR)/equivalence.v: $(BUILD_DIR)/stitch.odb $(FLOW_DIR)/equivalence_netlist.tcl
	EQUIVALENCE_NETLIST=$@ $(PNR_RUN) $(FLOW_DIR)/equivalence_netlist.tcl > $(BUILD_DIR)/logs/equivalence_netlist.log 2>&1

check-global: $(BUILD_DIR)/stitch.odb
	$(PNR_RUN) $(FLOW_DIR)/check_global.tcl > $(BUILD_DIR)/logs/check_global.log 2>&1; \
		status=$$?; grep "^FAIL\|^check:\|^constraints:\|^supplies:" $(BUILD_DIR)/logs/check_global.log; \
		! grep "STA-036[3-7]\|STA-0471" $(BUILD_DIR)/logs/check_global.log && test $$status -eq 0
	DEF_FILE=$(BUILD_DIR)/stitch.def FLOORPLAN_REPORT=$(BUILD_DIR)/floorplan.txt CHECKS=all \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_stitch.log 2>&1; \
		status=$$?; grep "^FAIL\|^check:" $(BUILD_DIR)/logs/check_stitch.log; test $$status -eq 0

check-floorplan: $(BUILD_DIR)/place.odb
	DEF_FILE=$(BUILD_DIR)/place.def FLOORPLAN_REPORT=$(BUILD_DIR)/floorplan.txt CHECKS=all \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	DEF_FILE=tests/cases/macro_flipped.def CHECKS=outline,macros,pins,blockages \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_flipped.log 2>&1; \
		status=$$?; grep "^FAIL" $(BUILD_DIR)/logs/check_flipped.log; \
		test $$status -ne 0 && grep -q "^FAIL macro orientation A1" $(BUILD_DIR)/logs/check_flipped.log

tests/cases/macro_flipped.def: tests/cases/make_macro_flipped.tcl | $(BUILD_DIR)/place.odb
	DEF_FILE=$(BUILD_DIR)/place.def CASE_FILE=$@ \
		openroad -no_init -no_splash -exit tests/cases/make_macro_flipped.tcl > $(BUILD_DIR)/logs/macro_flipped.log 2>&1

# Cell counts by unit come from a synthesis that keeps the hierarchy, because the flow builds flat.
synth-units: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(BUILD_DIR)/synth_units
	$(SYNTH_UNITS_RUN) > $(BUILD_DIR)/logs/synth_units.log 2>&1
	awk '/^=== / {module = $$2} / cells$$/ && module != "" {print module, $$1, $$2; module = ""}' \
		$(BUILD_DIR)/synth_units/cells.txt | tee $(BUILD_DIR)/synth_units/units.txt

# A script of one's own in the flow's settings, such as a report on a saved stage
run-script:
	$(PNR_RUN) $(SCRIPT)

flow-clean:
	rm -rf $(BUILD_DIR)
