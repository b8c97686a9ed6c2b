include = ["signoff/sae_metal.limits.toml"]
design = "build/sae_metal/design.json"
# The patched RTL's synthesis built four lanes' product multipliers unlike the area derivative's synthesis,
# whose gates the layout keeps. At three times the tools' time-outs the equivalence check left 110 of their
# registers undecided (run metal-full1); at twelve it proved all 10,712 in 35 minutes (run metal-equiv-try).
patience = 12

# The design file is design.json with the RTL taken from the copy that both patches make (make metal-rtl)
# and the bench at this level's revision. The layout is the routed area derivative with spare cells
# reconnected (make metal-gds); files.synth is a synthesis of the patched RTL, the reference of the
# equivalence of the reconnected netlist, and is used for nothing else.
[files]
synth = "build/sae_metal/synthesis/synth/sae_top.v"
def = "build/sae_metal/final.def"
gds = "build/sae_metal/final.gds"

# CORNERS
# The updated kit's Liberty and extraction rules, which the kit target writes at build time
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/*_SS_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/*_TT_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/*_FF_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN LAYOUT
# A metal-only change: the same cells in the same places, fill included, the same pins, outline and clock
# tree, and on every routing and cut layer the same wires but those of the changed nets.
[frozen]
start = "build/sae_compact/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
    # New nets between the reconnected spares and the pins that they drive
    "metal_address_10", "metal_address_control_low", "metal_address_control_n", "metal_address_match",
    "metal_address_match_n", "metal_capability_read", "metal_cfg_control_next", "metal_control_next",
    "metal_control_next_n", "metal_control_read", "metal_control_read_value_n", "metal_control_value",
    "metal_control_write", "metal_control_write_n", "metal_desc_control_0_next", "metal_desc_control_1_next",
    "metal_desc_control_2_next", "metal_desc_control_3_next", "metal_desc_load_0_n", "metal_desc_load_1_n",
    "metal_desc_load_2_n", "metal_desc_load_3_n", "metal_edge", "metal_edge_control", "metal_edge_control_01",
    "metal_edge_control_23", "metal_edge_control_n", "metal_edge_low_n", "metal_held_control_next",
    "metal_low_hold", "metal_pending_or", "metal_pending_or_n", "metal_read_0_next_n", "metal_read_0_value",
    "metal_read_13_value", "metal_read_13_value_n", "metal_settings_control", "metal_settings_control_n",
    "metal_snap_control_next", "metal_tag_0_copy", "metal_tag_0_copy_n", "metal_tag_1_copy",
    "metal_tag_1_copy_n", "metal_weak_hold", "metal_write_match_n",
    # Existing nets that a spare now reads: tag, edge, FLAGS, address, write, reset, load, snapshot and enable nets
    "_000859_", "_000860_", "_010495_", "_010498_", "_010518_", "_015996_", "_015998_", "_018154_", "_018156_",
    "_018488_", "_018588_", "_027270_", "_044955_", "_045777_", "_045778_", "_045791_", "_053190_", "_053222_",
    "_056067_", "net127", "net1560", "net1568", "net1580", "net1581", "net3575", "net3853", "net3857",
    "net3866", "net3898", "net5473",
    # Next-state nets whose register now takes the change's output, read by a spare instead, and !FLAGS,
    # which the hold terms of low and weak_sector now take through the spares
    "_027271_", "_052965_", "_056497_", "_056824_",
    # Inverted low and weak_sector, which the hold terms no longer read
    "_014566_", "_017948_",
    # QN nets of the used spare flops, which carry the scan chain and now also the flops' values
    "scan_q_65260", "scan_q_65271", "scan_q_65381", "scan_q_65392", "scan_q_65403", "scan_q_65414",
    "scan_q_65513", "scan_q_65524",
    # Tie nets of the groups whose spares were used: the used pins left them
    "spare_g17_tie_lo", "spare_g18_tie_lo", "spare_g20_tie_lo", "spare_g21_tie_lo", "spare_g28_tie_lo",
    "spare_g29_tie_lo", "spare_g30_tie_lo", "spare_g31_tie_lo", "spare_g32_tie_lo", "spare_g38_tie_lo",
    "spare_g39_tie_lo", "spare_g40_tie_lo", "spare_g41_tie_lo", "spare_g42_tie_lo", "spare_g43_tie_lo",
]
reason = "the change reconnects spare cells, and only the nets that gained or lost a pin are routed again"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# BENCHES
# At revision 1 the crossing run also writes CONTROL, in one transfer with SWEEPS.
[[extra_bench]]
top = "sae_tb_long"
files = ["tb/sae_stream_driver.sv", "tb/sae_map_checker.sv", "tb/sae_csr_driver.sv", "tb/sae_tb_long.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["SAE_REVISION=1"]
plusargs = ["+test=long", "+test=change", "+test=crossing"]

# The crossing run at revision 0 as well: at revision 1 its writes travel in other groups, and the core copy
# of SWEEPS loading in every cycle (mutant 109 of the draw) then went unseen (run metal-full2).
[[extra_bench]]
top = "sae_tb_long"
files = ["tb/sae_stream_driver.sv", "tb/sae_map_checker.sv", "tb/sae_csr_driver.sv", "tb/sae_tb_long.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=crossing"]

# The edge test needs CONTROL, so it runs at revision 1 only, beside the twelve runs of the main bench.
[[extra_bench]]
top = "sae_tb"
files = ["tb/sae_stream_driver.sv", "tb/sae_map_checker.sv", "tb/sae_csr_driver.sv", "tb/sae_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["SAE_REVISION=1"]
plusargs = ["+test=edge"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.capture", "u_core_reset_sync.release_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.capture", "u_reg_reset_sync.release_n"]
modes = ["func"]
reason = "register reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.release_n", "u_reg_reset_sync.release_n"]
to = ["u_csr.u_core_reset_to_reg.capture", "u_csr.u_reg_reset_to_core.capture"]
reason = "each domain's synchronized reset is copied into the other, so that one reset clears both ends of every crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cfg_request", "u_csr.cfg_answer", "u_csr.snap_request", "u_csr.snap_answer", "u_csr.win_request", "u_csr.win_answer"]
gated_by = ["u_csr.reg_link_rst_n", "u_csr.core_link_rst_n"]
reason = "request and answer toggles of the configuration, status snapshot and window read handshakes; the link resets clear them on either reset"

[[crossing]]
scheme = "qualified"
# spare_g41_SDFHx1 is the spare flop that holds held_control, the held copy of CONTROL.
from = ["u_csr.held_sectors", "u_csr.held_sweeps", "u_csr.held_weight_l", "u_csr.held_weight_m", "u_csr.held_outlier", "u_csr.held_floor", "spare_g41_SDFHx1"]
reason = "configuration held on reg_clk while its request toggle crosses; the core loads it once the toggle has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_csr.window_word", "u_csr.window_history"]
reason = "window read address held on reg_clk until the answer toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snap_frames", "u_csr.snap_errors", "u_csr.snap_status", "u_csr.win_result"]
reason = "status snapshot and window read data held on core_clk until the register side has taken them after the answer toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement after the first global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["map_data[47]"]
reason = "bit 47 of the map beat is a reserved zero in the beat layout"

# POWER
# Bump feed points on the M9 straps of this outline, as the power-grid stage writes them to bumps.txt
# (8 bumps for VDD and 12 for VSS, 50 um apart on each rail, nine points a strap under each 16 um pad).
# scripts/power_sources.py prints these two lines from that file, and make compact-power-sources compares them.
[power]
workload = "test=workload"
sources.VDD = [["M9", 32.761, 38.800], ["M9", 32.761, 40.400], ["M9", 32.761, 42.000], ["M9", 32.761, 43.600], ["M9", 32.761, 45.200], ["M9", 32.761, 46.800], ["M9", 32.761, 48.400], ["M9", 32.761, 50.000], ["M9", 32.761, 51.600], ["M9", 38.161, 38.800], ["M9", 38.161, 40.400], ["M9", 38.161, 42.000], ["M9", 38.161, 43.600], ["M9", 38.161, 45.200], ["M9", 38.161, 46.800], ["M9", 38.161, 48.400], ["M9", 38.161, 50.000], ["M9", 38.161, 51.600], ["M9", 43.561, 38.800], ["M9", 43.561, 40.400], ["M9", 43.561, 42.000], ["M9", 43.561, 43.600], ["M9", 43.561, 45.200], ["M9", 43.561, 46.800], ["M9", 43.561, 48.400], ["M9", 43.561, 50.000], ["M9", 43.561, 51.600], ["M9", 32.761, 88.800], ["M9", 32.761, 90.400], ["M9", 32.761, 92.000], ["M9", 32.761, 93.600], ["M9", 32.761, 95.200], ["M9", 32.761, 96.800], ["M9", 32.761, 98.400], ["M9", 32.761, 100.000], ["M9", 32.761, 101.600], ["M9", 38.161, 88.800], ["M9", 38.161, 90.400], ["M9", 38.161, 92.000], ["M9", 38.161, 93.600], ["M9", 38.161, 95.200], ["M9", 38.161, 96.800], ["M9", 38.161, 98.400], ["M9", 38.161, 100.000], ["M9", 38.161, 101.600], ["M9", 43.561, 88.800], ["M9", 43.561, 90.400], ["M9", 43.561, 92.000], ["M9", 43.561, 93.600], ["M9", 43.561, 95.200], ["M9", 43.561, 96.800], ["M9", 43.561, 98.400], ["M9", 43.561, 100.000], ["M9", 43.561, 101.600], ["M9", 81.361, 38.800], ["M9", 81.361, 40.400], ["M9", 81.361, 42.000], ["M9", 81.361, 43.600], ["M9", 81.361, 45.200], ["M9", 81.361, 46.800], ["M9", 81.361, 48.400], ["M9", 81.361, 50.000], ["M9", 81.361, 51.600], ["M9", 86.761, 38.800], ["M9", 86.761, 40.400], ["M9", 86.761, 42.000], ["M9", 86.761, 43.600], ["M9", 86.761, 45.200], ["M9", 86.761, 46.800], ["M9", 86.761, 48.400], ["M9", 86.761, 50.000], ["M9", 86.761, 51.600], ["M9", 92.161, 38.800], ["M9", 92.161, 40.400], ["M9", 92.161, 42.000], ["M9", 92.161, 43.600], ["M9", 92.161, 45.200], ["M9", 92.161, 46.800], ["M9", 92.161, 48.400], ["M9", 92.161, 50.000], ["M9", 92.161, 51.600], ["M9", 81.361, 88.800], ["M9", 81.361, 90.400], ["M9", 81.361, 92.000], ["M9", 81.361, 93.600], ["M9", 81.361, 95.200], ["M9", 81.361, 96.800], ["M9", 81.361, 98.400], ["M9", 81.361, 100.000], ["M9", 81.361, 101.600], ["M9", 86.761, 88.800], ["M9", 86.761, 90.400], ["M9", 86.761, 92.000], ["M9", 86.761, 93.600], ["M9", 86.761, 95.200], ["M9", 86.761, 96.800], ["M9", 86.761, 98.400], ["M9", 86.761, 100.000], ["M9", 86.761, 101.600], ["M9", 92.161, 88.800], ["M9", 92.161, 90.400], ["M9", 92.161, 92.000], ["M9", 92.161, 93.600], ["M9", 92.161, 95.200], ["M9", 92.161, 96.800], ["M9", 92.161, 98.400], ["M9", 92.161, 100.000], ["M9", 92.161, 101.600], ["M9", 135.361, 38.800], ["M9", 135.361, 40.400], ["M9", 135.361, 42.000], ["M9", 135.361, 43.600], ["M9", 135.361, 45.200], ["M9", 135.361, 46.800], ["M9", 135.361, 48.400], ["M9", 135.361, 50.000], ["M9", 135.361, 51.600], ["M9", 140.761, 38.800], ["M9", 140.761, 40.400], ["M9", 140.761, 42.000], ["M9", 140.761, 43.600], ["M9", 140.761, 45.200], ["M9", 140.761, 46.800], ["M9", 140.761, 48.400], ["M9", 140.761, 50.000], ["M9", 140.761, 51.600], ["M9", 135.361, 88.800], ["M9", 135.361, 90.400], ["M9", 135.361, 92.000], ["M9", 135.361, 93.600], ["M9", 135.361, 95.200], ["M9", 135.361, 96.800], ["M9", 135.361, 98.400], ["M9", 135.361, 100.000], ["M9", 135.361, 101.600], ["M9", 140.761, 88.800], ["M9", 140.761, 90.400], ["M9", 140.761, 92.000], ["M9", 140.761, 93.600], ["M9", 140.761, 95.200], ["M9", 140.761, 96.800], ["M9", 140.761, 98.400], ["M9", 140.761, 100.000], ["M9", 140.761, 101.600], ["M9", 183.961, 38.800], ["M9", 183.961, 40.400], ["M9", 183.961, 42.000], ["M9", 183.961, 43.600], ["M9", 183.961, 45.200], ["M9", 183.961, 46.800], ["M9", 183.961, 48.400], ["M9", 183.961, 50.000], ["M9", 183.961, 51.600], ["M9", 189.361, 38.800], ["M9", 189.361, 40.400], ["M9", 189.361, 42.000], ["M9", 189.361, 43.600], ["M9", 189.361, 45.200], ["M9", 189.361, 46.800], ["M9", 189.361, 48.400], ["M9", 189.361, 50.000], ["M9", 189.361, 51.600], ["M9", 194.761, 38.800], ["M9", 194.761, 40.400], ["M9", 194.761, 42.000], ["M9", 194.761, 43.600], ["M9", 194.761, 45.200], ["M9", 194.761, 46.800], ["M9", 194.761, 48.400], ["M9", 194.761, 50.000], ["M9", 194.761, 51.600], ["M9", 183.961, 88.800], ["M9", 183.961, 90.400], ["M9", 183.961, 92.000], ["M9", 183.961, 93.600], ["M9", 183.961, 95.200], ["M9", 183.961, 96.800], ["M9", 183.961, 98.400], ["M9", 183.961, 100.000], ["M9", 183.961, 101.600], ["M9", 189.361, 88.800], ["M9", 189.361, 90.400], ["M9", 189.361, 92.000], ["M9", 189.361, 93.600], ["M9", 189.361, 95.200], ["M9", 189.361, 96.800], ["M9", 189.361, 98.400], ["M9", 189.361, 100.000], ["M9", 189.361, 101.600], ["M9", 194.761, 88.800], ["M9", 194.761, 90.400], ["M9", 194.761, 92.000], ["M9", 194.761, 93.600], ["M9", 194.761, 95.200], ["M9", 194.761, 96.800], ["M9", 194.761, 98.400], ["M9", 194.761, 100.000], ["M9", 194.761, 101.600]]
sources.VSS = [["M9", 13.861, 13.800], ["M9", 13.861, 15.400], ["M9", 13.861, 17.000], ["M9", 13.861, 18.600], ["M9", 13.861, 20.200], ["M9", 13.861, 21.800], ["M9", 13.861, 23.400], ["M9", 13.861, 25.000], ["M9", 13.861, 26.600], ["M9", 19.261, 13.800], ["M9", 19.261, 15.400], ["M9", 19.261, 17.000], ["M9", 19.261, 18.600], ["M9", 19.261, 20.200], ["M9", 19.261, 21.800], ["M9", 19.261, 23.400], ["M9", 19.261, 25.000], ["M9", 19.261, 26.600], ["M9", 8.461, 13.800], ["M9", 8.461, 15.400], ["M9", 8.461, 17.000], ["M9", 8.461, 18.600], ["M9", 8.461, 20.200], ["M9", 8.461, 21.800], ["M9", 8.461, 23.400], ["M9", 8.461, 25.000], ["M9", 8.461, 26.600], ["M9", 13.861, 63.800], ["M9", 13.861, 65.400], ["M9", 13.861, 67.000], ["M9", 13.861, 68.600], ["M9", 13.861, 70.200], ["M9", 13.861, 71.800], ["M9", 13.861, 73.400], ["M9", 13.861, 75.000], ["M9", 13.861, 76.600], ["M9", 19.261, 63.800], ["M9", 19.261, 65.400], ["M9", 19.261, 67.000], ["M9", 19.261, 68.600], ["M9", 19.261, 70.200], ["M9", 19.261, 71.800], ["M9", 19.261, 73.400], ["M9", 19.261, 75.000], ["M9", 19.261, 76.600], ["M9", 8.461, 63.800], ["M9", 8.461, 65.400], ["M9", 8.461, 67.000], ["M9", 8.461, 68.600], ["M9", 8.461, 70.200], ["M9", 8.461, 71.800], ["M9", 8.461, 73.400], ["M9", 8.461, 75.000], ["M9", 8.461, 76.600], ["M9", 13.861, 113.800], ["M9", 13.861, 115.400], ["M9", 13.861, 117.000], ["M9", 13.861, 118.600], ["M9", 13.861, 120.200], ["M9", 13.861, 121.800], ["M9", 13.861, 123.400], ["M9", 13.861, 125.000], ["M9", 13.861, 126.600], ["M9", 19.261, 113.800], ["M9", 19.261, 115.400], ["M9", 19.261, 117.000], ["M9", 19.261, 118.600], ["M9", 19.261, 120.200], ["M9", 19.261, 121.800], ["M9", 19.261, 123.400], ["M9", 19.261, 125.000], ["M9", 19.261, 126.600], ["M9", 8.461, 113.800], ["M9", 8.461, 115.400], ["M9", 8.461, 117.000], ["M9", 8.461, 118.600], ["M9", 8.461, 120.200], ["M9", 8.461, 121.800], ["M9", 8.461, 123.400], ["M9", 8.461, 125.000], ["M9", 8.461, 126.600], ["M9", 57.061, 13.800], ["M9", 57.061, 15.400], ["M9", 57.061, 17.000], ["M9", 57.061, 18.600], ["M9", 57.061, 20.200], ["M9", 57.061, 21.800], ["M9", 57.061, 23.400], ["M9", 57.061, 25.000], ["M9", 57.061, 26.600], ["M9", 62.461, 13.800], ["M9", 62.461, 15.400], ["M9", 62.461, 17.000], ["M9", 62.461, 18.600], ["M9", 62.461, 20.200], ["M9", 62.461, 21.800], ["M9", 62.461, 23.400], ["M9", 62.461, 25.000], ["M9", 62.461, 26.600], ["M9", 67.861, 13.800], ["M9", 67.861, 15.400], ["M9", 67.861, 17.000], ["M9", 67.861, 18.600], ["M9", 67.861, 20.200], ["M9", 67.861, 21.800], ["M9", 67.861, 23.400], ["M9", 67.861, 25.000], ["M9", 67.861, 26.600], ["M9", 57.061, 63.800], ["M9", 57.061, 65.400], ["M9", 57.061, 67.000], ["M9", 57.061, 68.600], ["M9", 57.061, 70.200], ["M9", 57.061, 71.800], ["M9", 57.061, 73.400], ["M9", 57.061, 75.000], ["M9", 57.061, 76.600], ["M9", 62.461, 63.800], ["M9", 62.461, 65.400], ["M9", 62.461, 67.000], ["M9", 62.461, 68.600], ["M9", 62.461, 70.200], ["M9", 62.461, 71.800], ["M9", 62.461, 73.400], ["M9", 62.461, 75.000], ["M9", 62.461, 76.600], ["M9", 67.861, 63.800], ["M9", 67.861, 65.400], ["M9", 67.861, 67.000], ["M9", 67.861, 68.600], ["M9", 67.861, 70.200], ["M9", 67.861, 71.800], ["M9", 67.861, 73.400], ["M9", 67.861, 75.000], ["M9", 67.861, 76.600], ["M9", 57.061, 113.800], ["M9", 57.061, 115.400], ["M9", 57.061, 117.000], ["M9", 57.061, 118.600], ["M9", 57.061, 120.200], ["M9", 57.061, 121.800], ["M9", 57.061, 123.400], ["M9", 57.061, 125.000], ["M9", 57.061, 126.600], ["M9", 62.461, 113.800], ["M9", 62.461, 115.400], ["M9", 62.461, 117.000], ["M9", 62.461, 118.600], ["M9", 62.461, 120.200], ["M9", 62.461, 121.800], ["M9", 62.461, 123.400], ["M9", 62.461, 125.000], ["M9", 62.461, 126.600], ["M9", 67.861, 113.800], ["M9", 67.861, 115.400], ["M9", 67.861, 117.000], ["M9", 67.861, 118.600], ["M9", 67.861, 120.200], ["M9", 67.861, 121.800], ["M9", 67.861, 123.400], ["M9", 67.861, 125.000], ["M9", 67.861, 126.600], ["M9", 111.061, 13.800], ["M9", 111.061, 15.400], ["M9", 111.061, 17.000], ["M9", 111.061, 18.600], ["M9", 111.061, 20.200], ["M9", 111.061, 21.800], ["M9", 111.061, 23.400], ["M9", 111.061, 25.000], ["M9", 111.061, 26.600], ["M9", 116.461, 13.800], ["M9", 116.461, 15.400], ["M9", 116.461, 17.000], ["M9", 116.461, 18.600], ["M9", 116.461, 20.200], ["M9", 116.461, 21.800], ["M9", 116.461, 23.400], ["M9", 116.461, 25.000], ["M9", 116.461, 26.600], ["M9", 111.061, 63.800], ["M9", 111.061, 65.400], ["M9", 111.061, 67.000], ["M9", 111.061, 68.600], ["M9", 111.061, 70.200], ["M9", 111.061, 71.800], ["M9", 111.061, 73.400], ["M9", 111.061, 75.000], ["M9", 111.061, 76.600], ["M9", 116.461, 63.800], ["M9", 116.461, 65.400], ["M9", 116.461, 67.000], ["M9", 116.461, 68.600], ["M9", 116.461, 70.200], ["M9", 116.461, 71.800], ["M9", 116.461, 73.400], ["M9", 116.461, 75.000], ["M9", 116.461, 76.600], ["M9", 111.061, 113.800], ["M9", 111.061, 115.400], ["M9", 111.061, 117.000], ["M9", 111.061, 118.600], ["M9", 111.061, 120.200], ["M9", 111.061, 121.800], ["M9", 111.061, 123.400], ["M9", 111.061, 125.000], ["M9", 111.061, 126.600], ["M9", 116.461, 113.800], ["M9", 116.461, 115.400], ["M9", 116.461, 117.000], ["M9", 116.461, 118.600], ["M9", 116.461, 120.200], ["M9", 116.461, 121.800], ["M9", 116.461, 123.400], ["M9", 116.461, 125.000], ["M9", 116.461, 126.600], ["M9", 159.661, 13.800], ["M9", 159.661, 15.400], ["M9", 159.661, 17.000], ["M9", 159.661, 18.600], ["M9", 159.661, 20.200], ["M9", 159.661, 21.800], ["M9", 159.661, 23.400], ["M9", 159.661, 25.000], ["M9", 159.661, 26.600], ["M9", 165.061, 13.800], ["M9", 165.061, 15.400], ["M9", 165.061, 17.000], ["M9", 165.061, 18.600], ["M9", 165.061, 20.200], ["M9", 165.061, 21.800], ["M9", 165.061, 23.400], ["M9", 165.061, 25.000], ["M9", 165.061, 26.600], ["M9", 170.461, 13.800], ["M9", 170.461, 15.400], ["M9", 170.461, 17.000], ["M9", 170.461, 18.600], ["M9", 170.461, 20.200], ["M9", 170.461, 21.800], ["M9", 170.461, 23.400], ["M9", 170.461, 25.000], ["M9", 170.461, 26.600], ["M9", 159.661, 63.800], ["M9", 159.661, 65.400], ["M9", 159.661, 67.000], ["M9", 159.661, 68.600], ["M9", 159.661, 70.200], ["M9", 159.661, 71.800], ["M9", 159.661, 73.400], ["M9", 159.661, 75.000], ["M9", 159.661, 76.600], ["M9", 165.061, 63.800], ["M9", 165.061, 65.400], ["M9", 165.061, 67.000], ["M9", 165.061, 68.600], ["M9", 165.061, 70.200], ["M9", 165.061, 71.800], ["M9", 165.061, 73.400], ["M9", 165.061, 75.000], ["M9", 165.061, 76.600], ["M9", 170.461, 63.800], ["M9", 170.461, 65.400], ["M9", 170.461, 67.000], ["M9", 170.461, 68.600], ["M9", 170.461, 70.200], ["M9", 170.461, 71.800], ["M9", 170.461, 73.400], ["M9", 170.461, 75.000], ["M9", 170.461, 76.600], ["M9", 159.661, 113.800], ["M9", 159.661, 115.400], ["M9", 159.661, 117.000], ["M9", 159.661, 118.600], ["M9", 159.661, 120.200], ["M9", 159.661, 121.800], ["M9", 159.661, 123.400], ["M9", 159.661, 125.000], ["M9", 159.661, 126.600], ["M9", 165.061, 113.800], ["M9", 165.061, 115.400], ["M9", 165.061, 117.000], ["M9", 165.061, 118.600], ["M9", 165.061, 120.200], ["M9", 165.061, 121.800], ["M9", 165.061, 123.400], ["M9", 165.061, 125.000], ["M9", 165.061, 126.600], ["M9", 170.461, 113.800], ["M9", 170.461, 115.400], ["M9", 170.461, 117.000], ["M9", 170.461, 118.600], ["M9", 170.461, 120.200], ["M9", 170.461, 121.800], ["M9", 170.461, 123.400], ["M9", 170.461, 125.000], ["M9", 170.461, 126.600]]
