# LEVEL sae_compact: THE AREA DERIVATIVE
# A new implementation of the macro clock-gating level's RTL (the frozen RTL with eco/sae_lp.patch, LANES 16)
# at the released core period of 909 ps, in a die of at most 80% of the released one, under the updated kit
# from synthesis on. The stages are the base flow's, run by a second make in this level's folder with these
# settings, with a floorplan script of its own and a spare-cell stage between global placement and the
# chain stitch. The constraints are the released func and shift files, read unchanged.
COMPACT_DIR = build/sae_compact
COMPACT_CONFIG = signoff/sae_compact.toml
COMPACT_THREADS = 8

# OUTLINE
# Derived in the plan from this level's synthesis: 3,663 sites by 63 steps of 8 rows, a die of
# 202.122 x 140.40 um = 28,378.0 um2 inside the 28,480 um2 cap, aspect 1.454.
COMPACT_CORE_WIDTH = 197.802
COMPACT_CORE_HEIGHT = 136.08
# Starting utilization that the plan derives for this outline and netlist; the floorplan check reports it.
COMPACT_UTILIZATION = 68.5
# Rows, west to east. The south row holds eight 256x64 macros in four pair channels and sets the channel
# width; the north row holds the other nine in four pair channels and one channel of a single macro (the
# gap, under the register port) that takes what the row leaves.
COMPACT_NORTH_ROW = A0:MY channel A1:R0 A2:MY channel A3:R0 gap H:R0 S0:MY channel S1:R0 P0:MY channel P1:R0
COMPACT_SOUTH_ROW = B0:MY channel B1:R0 B2:MY channel B3:R0 B4:MY channel B5:R0 M0:MY channel M1:R0
# The eight-macro row keeps 42 nm beside its 16 um channels, and its three back-to-back spaces of 72 nm
# take 216 nm more, so its channels come to just under 16 um; the tap floor is 14 um.
COMPACT_CHANNEL_MIN = 15.8
COMPACT_PLACE_DENSITY = 0.70
# The stages time test mode's reset paths too: in this outline core_rst_n lies about 100 um from the
# register block, and with test_mode held low their cells were sized for the functional mode alone.
COMPACT_MAX_UTILIZATION = 85

# SPARE CELLS
# Groups on a regular grid over the standard-cell area; each group is one of each kind, with a tie cell for
# its logic inputs. Flops in groups within COMPACT_SPARE_REG_DISTANCE of the register block's flops take
# reg_clk, the others core_clk.
COMPACT_SPARE_PITCH = 17
COMPACT_SPARE_KINDS = INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
	AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
COMPACT_SPARE_TIE = TIELOx1_ASAP7_75t_L
COMPACT_SPARE_REG_DISTANCE = 12

COMPACT_SETTINGS = LEVEL=sae_compact BUILD_DIR=$(COMPACT_DIR) RTL_FILES="$(LP_RTL_FILES)" FLOW_THREADS=$(COMPACT_THREADS) \
	LIB_FILES="$(KIT_LIB_FILES)" FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" \
	SET_RC_FILE=$(KIT_SET_RC) RCX_RULES_FILE=$(KIT_RCX_RULES) \
	CORE_WIDTH=$(COMPACT_CORE_WIDTH) CORE_HEIGHT=$(COMPACT_CORE_HEIGHT) FP_UTILIZATION=$(COMPACT_UTILIZATION) \
	FP_NORTH_ROW="$(COMPACT_NORTH_ROW)" FP_SOUTH_ROW="$(COMPACT_SOUTH_ROW)" FP_CHANNEL_MIN=$(COMPACT_CHANNEL_MIN) FLOORPLAN_SCRIPT=compact_floorplan.tcl \
	PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) MAX_UTILIZATION=$(COMPACT_MAX_UTILIZATION) \
	STITCH_START=spares FLOW_TEST_MODE_FREE=1 FINISH_SCRIPT=compact_finish.tcl FINISH_EXTRA_SCRIPT=$(FLOW_DIR)/compact_finish.tcl \
	SPARE_PITCH=$(COMPACT_SPARE_PITCH) SPARE_KINDS="$(COMPACT_SPARE_KINDS)" SPARE_TIE=$(COMPACT_SPARE_TIE) \
	SPARE_REG_DISTANCE=$(COMPACT_SPARE_REG_DISTANCE)
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_SETTINGS)

export SPARE_PITCH SPARE_KINDS SPARE_TIE SPARE_REG_DISTANCE
SPARE_SETTINGS = $(SPARE_PITCH) $(SPARE_KINDS) $(SPARE_TIE) $(SPARE_REG_DISTANCE)

# The spare-cell stage of the level that sets them: global placement with the spare groups added, fixed
$(BUILD_DIR)/spares.sha: $(BUILD_DIR)/global.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(FLOW_DIR)/spares.tcl -- $(LIBRARY_SETTINGS) $(SCAN_SETTINGS) $(SPARE_SETTINGS)

stage_script_spares = spares.tcl

COMPACT_STAGES = synth floorplan pdn scan place-global spares stitch place cts route finish gds picture

.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact compact-run-script spares

spares: $(BUILD_DIR)/spares.odb

# Each stage target of the base flow, in this level's folder: make compact-place, compact-route ...
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(LP_DESIGN) kit
	@$(COMPACT_MAKE) $*

compact: compact-gds

# A script of one's own in this level's settings: make compact-run-script SCRIPT=FILE
compact-run-script: $(LP_DESIGN) kit
	@$(COMPACT_MAKE) run-script SCRIPT=$(SCRIPT)

# POWER SOURCES
# The sign-off configuration's bump feed points against the ones that this level's grid stage wrote
.PHONY: compact-power-sources
compact-power-sources: compact-pdn
	python3 scripts/power_sources.py $(COMPACT_DIR)/bumps.txt $(COMPACT_CONFIG)

include flow/compact_checks.mk
