# LEVEL sae_metal: METAL-ONLY FUNCTIONAL ECO ON THE AREA DERIVATIVE
# The routed area derivative with the CONTROL register and its edge-low flag, built from spare cells. The
# RTL change is a second patch, applied to a copy of the frozen RTL after the clock-gating patch, so that
# rtl/ and the released levels stay as they are.
METAL_DIR = build/sae_metal
METAL_PATCH = eco/sae_metal.patch
METAL_RTL_DIR = $(METAL_DIR)/rtl
METAL_RTL_FILES = $(addprefix $(METAL_DIR)/,$(RTL_FILES))
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_THREADS = 4

.PHONY: metal-rtl metal-synth

metal-rtl: $(METAL_DESIGN)

$(METAL_DIR)/logs:
	mkdir -p $@

# PATCHED RTL
# Both patches on a fresh copy, and a design file that names it, with the bench at this level's revision
$(METAL_DIR)/rtl.sha: FORCE | $(METAL_DIR)/logs
	@$(STAMP) $@ $(RTL_FILES) $(LP_PATCH) $(METAL_PATCH) design.json flow/metal_design.py

$(METAL_DESIGN): $(METAL_DIR)/rtl.sha
	rm -rf $(METAL_RTL_DIR) && mkdir -p $(METAL_RTL_DIR)
	cp $(RTL_FILES) $(METAL_RTL_DIR)/
	patch --no-backup-if-mismatch -s -p1 -d $(METAL_DIR) < $(LP_PATCH)
	patch --no-backup-if-mismatch -s -p1 -d $(METAL_DIR) < $(METAL_PATCH)
	python3 flow/metal_design.py design.json $(METAL_DIR) $@

# SYNTHESIZED NETLIST
# The area derivative's synthesis stage and library settings, on the patched copy in a folder of its own.
# Nothing is placed from this netlist: it is the reference of the equivalence proof of the ECO's netlist.
METAL_SYNTH_DIR = $(METAL_DIR)/synthesis
METAL_NETLIST = $(METAL_SYNTH_DIR)/synth/$(DESIGN).v
METAL_SYNTH_SETTINGS = $(COMPACT_SETTINGS) LEVEL=sae_metal BUILD_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	FLOW_THREADS=$(METAL_THREADS)

# The spare cells are mapped onto these registers, so each must stand in the netlist under its own name.
METAL_REGISTERS = u_csr.control u_csr.held_control u_csr.cfg_control u_frame_ctrl.snap_control \
	$(foreach k,0 1 2 3,u_frame_ctrl.desc_control[$(k)])

metal-synth: $(METAL_DESIGN) kit
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(METAL_SYNTH_SETTINGS) synth
	@set -f; missing=0; for register in $(METAL_REGISTERS); do \
		instance=$$(grep -o -F "\\$$register\$$" $(METAL_NETLIST) | head -1); \
		if [ -n "$$instance" ]; then echo "register $$register: $$(grep -F "$$instance" $(METAL_NETLIST) | head -1 | sed 's/^ *//; s/ *($$//')"; \
		else echo "FAIL register $$register is not in $(METAL_NETLIST)"; missing=1; fi; \
	done; exit $$missing
