include = ["signoff/sae_lp.limits.toml"]
design = "build/sae_lp/design.json"
patience = 3

# The design file is design.json with the RTL taken from the copy that the level's patch makes (make
# lp-rtl), so that rtl and equiv compare the layout with the RTL that it implements. The synthesized
# netlist is the kit-update ECO's with the patched wrappers' clock gates.
[files]
synth = "build/sae_lp/synth/sae_top.v"
def = "build/sae_lp/final.def"
gds = "build/sae_lp/final.gds"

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
# The start is the handed-over layout of the kit-update ECO. The ECO replaces each macro's own leaf buffer
# of the clock tree by a clock gate in its place; those 17 buffers and 17 gates are the only clock-tree
# cells that change, and the 17 macros the only sinks whose driver changes. V7 to M9 carry only the
# power grid, which the ECO never touches.
[frozen]
start = "build/sae_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "clkbuf_leaf_48_core_clk",
    "clkbuf_leaf_37_core_clk",
    "clkbuf_leaf_38_core_clk",
    "clkbuf_leaf_49_core_clk",
    "clkbuf_leaf_50_core_clk",
    "clkbuf_leaf_35_core_clk",
    "clkbuf_leaf_36_core_clk",
    "clkbuf_leaf_27_core_clk",
    "clkbuf_leaf_28_core_clk",
    "clkbuf_leaf_34_core_clk",
    "clkbuf_leaf_32_core_clk",
    "clkbuf_leaf_12_core_clk",
    "clkbuf_leaf_13_core_clk",
    "clkbuf_leaf_18_core_clk",
    "clkbuf_leaf_23_core_clk",
    "clkbuf_leaf_53_core_clk",
    "clkbuf_leaf_54_core_clk",
    "u_backend.u_hist.u_clock_gate.u_icg",
    "u_backend.u_meas\\[0\\].u_clock_gate.u_icg",
    "u_backend.u_meas\\[1\\].u_clock_gate.u_icg",
    "u_backend.u_prof\\[0\\].u_clock_gate.u_icg",
    "u_backend.u_prof\\[1\\].u_clock_gate.u_icg",
    "u_backend.u_score\\[0\\].u_clock_gate.u_icg",
    "u_backend.u_score\\[1\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_a\\[0\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_a\\[1\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_a\\[2\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_a\\[3\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[0\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[1\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[2\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[3\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[4\\].u_clock_gate.u_icg",
    "u_strip_banks.u_bank_b\\[5\\].u_clock_gate.u_icg",
    "u_backend.u_hist.u_ram",
    "u_backend.u_meas\\[0\\].u_ram",
    "u_backend.u_meas\\[1\\].u_ram",
    "u_backend.u_prof\\[0\\].u_ram",
    "u_backend.u_prof\\[1\\].u_ram",
    "u_backend.u_score\\[0\\].u_ram",
    "u_backend.u_score\\[1\\].u_ram",
    "u_strip_banks.u_bank_a\\[0\\].u_ram",
    "u_strip_banks.u_bank_a\\[1\\].u_ram",
    "u_strip_banks.u_bank_a\\[2\\].u_ram",
    "u_strip_banks.u_bank_a\\[3\\].u_ram",
    "u_strip_banks.u_bank_b\\[0\\].u_ram",
    "u_strip_banks.u_bank_b\\[1\\].u_ram",
    "u_strip_banks.u_bank_b\\[2\\].u_ram",
    "u_strip_banks.u_bank_b\\[3\\].u_ram",
    "u_strip_banks.u_bank_b\\[4\\].u_ram",
    "u_strip_banks.u_bank_b\\[5\\].u_ram",
]
reason = "each macro's leaf buffer of the clock tree is replaced in place by the clock gate of the macro's wrapper, which drives the same leaf net from the same input; the macro's clock pin is then driven by the gate instead of the buffer, which is the change that the ECO makes"

# GOALS
# The ECO moves no outline.
[[goal]]
figure = "core_width_um"             # 221.454 um, frozen
min = 221.45
max = 221.46

[[goal]]
figure = "core_height_um"            # 153.36 um, frozen
min = 153.35
max = 153.37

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
[[extra_bench]]
top = "sae_tb_long"
files = ["tb/sae_stream_driver.sv", "tb/sae_map_checker.sv", "tb/sae_csr_driver.sv", "tb/sae_tb_long.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=long", "+test=change", "+test=crossing"]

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
from = ["u_csr.held_sectors", "u_csr.held_sweeps", "u_csr.held_weight_l", "u_csr.held_weight_m", "u_csr.held_outlier", "u_csr.held_floor"]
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
# Bump feed points on the M9 straps, as the power-grid stage writes them to bumps.txt: each rail has bumps
# 50 um apart (12 for VDD, 15 for VSS), and each 16 um pad lands on the M9 straps of its rail beneath it,
# nine points a strap, one strap width apart. The outline is frozen, so these points no longer move.
[power]
workload = "test=workload"
sources.VDD = [["M9", 33.787, 34.940], ["M9", 33.787, 36.540], ["M9", 33.787, 38.140], ["M9", 33.787, 39.740], ["M9", 33.787, 41.340], ["M9", 33.787, 42.940], ["M9", 33.787, 44.540], ["M9", 33.787, 46.140], ["M9", 33.787, 47.740], ["M9", 39.187, 34.940], ["M9", 39.187, 36.540], ["M9", 39.187, 38.140], ["M9", 39.187, 39.740], ["M9", 39.187, 41.340], ["M9", 39.187, 42.940], ["M9", 39.187, 44.540], ["M9", 39.187, 46.140], ["M9", 39.187, 47.740], ["M9", 44.587, 34.940], ["M9", 44.587, 36.540], ["M9", 44.587, 38.140], ["M9", 44.587, 39.740], ["M9", 44.587, 41.340], ["M9", 44.587, 42.940], ["M9", 44.587, 44.540], ["M9", 44.587, 46.140], ["M9", 44.587, 47.740], ["M9", 33.787, 84.940], ["M9", 33.787, 86.540], ["M9", 33.787, 88.140], ["M9", 33.787, 89.740], ["M9", 33.787, 91.340], ["M9", 33.787, 92.940], ["M9", 33.787, 94.540], ["M9", 33.787, 96.140], ["M9", 33.787, 97.740], ["M9", 39.187, 84.940], ["M9", 39.187, 86.540], ["M9", 39.187, 88.140], ["M9", 39.187, 89.740], ["M9", 39.187, 91.340], ["M9", 39.187, 92.940], ["M9", 39.187, 94.540], ["M9", 39.187, 96.140], ["M9", 39.187, 97.740], ["M9", 44.587, 84.940], ["M9", 44.587, 86.540], ["M9", 44.587, 88.140], ["M9", 44.587, 89.740], ["M9", 44.587, 91.340], ["M9", 44.587, 92.940], ["M9", 44.587, 94.540], ["M9", 44.587, 96.140], ["M9", 44.587, 97.740], ["M9", 33.787, 134.940], ["M9", 33.787, 136.540], ["M9", 33.787, 138.140], ["M9", 33.787, 139.740], ["M9", 33.787, 141.340], ["M9", 33.787, 142.940], ["M9", 33.787, 144.540], ["M9", 33.787, 146.140], ["M9", 33.787, 147.740], ["M9", 39.187, 134.940], ["M9", 39.187, 136.540], ["M9", 39.187, 138.140], ["M9", 39.187, 139.740], ["M9", 39.187, 141.340], ["M9", 39.187, 142.940], ["M9", 39.187, 144.540], ["M9", 39.187, 146.140], ["M9", 39.187, 147.740], ["M9", 44.587, 134.940], ["M9", 44.587, 136.540], ["M9", 44.587, 138.140], ["M9", 44.587, 139.740], ["M9", 44.587, 141.340], ["M9", 44.587, 142.940], ["M9", 44.587, 144.540], ["M9", 44.587, 146.140], ["M9", 44.587, 147.740], ["M9", 82.387, 34.940], ["M9", 82.387, 36.540], ["M9", 82.387, 38.140], ["M9", 82.387, 39.740], ["M9", 82.387, 41.340], ["M9", 82.387, 42.940], ["M9", 82.387, 44.540], ["M9", 82.387, 46.140], ["M9", 82.387, 47.740], ["M9", 87.787, 34.940], ["M9", 87.787, 36.540], ["M9", 87.787, 38.140], ["M9", 87.787, 39.740], ["M9", 87.787, 41.340], ["M9", 87.787, 42.940], ["M9", 87.787, 44.540], ["M9", 87.787, 46.140], ["M9", 87.787, 47.740], ["M9", 93.187, 34.940], ["M9", 93.187, 36.540], ["M9", 93.187, 38.140], ["M9", 93.187, 39.740], ["M9", 93.187, 41.340], ["M9", 93.187, 42.940], ["M9", 93.187, 44.540], ["M9", 93.187, 46.140], ["M9", 93.187, 47.740], ["M9", 82.387, 84.940], ["M9", 82.387, 86.540], ["M9", 82.387, 88.140], ["M9", 82.387, 89.740], ["M9", 82.387, 91.340], ["M9", 82.387, 92.940], ["M9", 82.387, 94.540], ["M9", 82.387, 96.140], ["M9", 82.387, 97.740], ["M9", 87.787, 84.940], ["M9", 87.787, 86.540], ["M9", 87.787, 88.140], ["M9", 87.787, 89.740], ["M9", 87.787, 91.340], ["M9", 87.787, 92.940], ["M9", 87.787, 94.540], ["M9", 87.787, 96.140], ["M9", 87.787, 97.740], ["M9", 93.187, 84.940], ["M9", 93.187, 86.540], ["M9", 93.187, 88.140], ["M9", 93.187, 89.740], ["M9", 93.187, 91.340], ["M9", 93.187, 92.940], ["M9", 93.187, 94.540], ["M9", 93.187, 96.140], ["M9", 93.187, 97.740], ["M9", 82.387, 134.940], ["M9", 82.387, 136.540], ["M9", 82.387, 138.140], ["M9", 82.387, 139.740], ["M9", 82.387, 141.340], ["M9", 82.387, 142.940], ["M9", 82.387, 144.540], ["M9", 82.387, 146.140], ["M9", 82.387, 147.740], ["M9", 87.787, 134.940], ["M9", 87.787, 136.540], ["M9", 87.787, 138.140], ["M9", 87.787, 139.740], ["M9", 87.787, 141.340], ["M9", 87.787, 142.940], ["M9", 87.787, 144.540], ["M9", 87.787, 146.140], ["M9", 87.787, 147.740], ["M9", 93.187, 134.940], ["M9", 93.187, 136.540], ["M9", 93.187, 138.140], ["M9", 93.187, 139.740], ["M9", 93.187, 141.340], ["M9", 93.187, 142.940], ["M9", 93.187, 144.540], ["M9", 93.187, 146.140], ["M9", 93.187, 147.740], ["M9", 130.987, 34.940], ["M9", 130.987, 36.540], ["M9", 130.987, 38.140], ["M9", 130.987, 39.740], ["M9", 130.987, 41.340], ["M9", 130.987, 42.940], ["M9", 130.987, 44.540], ["M9", 130.987, 46.140], ["M9", 130.987, 47.740], ["M9", 136.387, 34.940], ["M9", 136.387, 36.540], ["M9", 136.387, 38.140], ["M9", 136.387, 39.740], ["M9", 136.387, 41.340], ["M9", 136.387, 42.940], ["M9", 136.387, 44.540], ["M9", 136.387, 46.140], ["M9", 136.387, 47.740], ["M9", 141.787, 34.940], ["M9", 141.787, 36.540], ["M9", 141.787, 38.140], ["M9", 141.787, 39.740], ["M9", 141.787, 41.340], ["M9", 141.787, 42.940], ["M9", 141.787, 44.540], ["M9", 141.787, 46.140], ["M9", 141.787, 47.740], ["M9", 130.987, 84.940], ["M9", 130.987, 86.540], ["M9", 130.987, 88.140], ["M9", 130.987, 89.740], ["M9", 130.987, 91.340], ["M9", 130.987, 92.940], ["M9", 130.987, 94.540], ["M9", 130.987, 96.140], ["M9", 130.987, 97.740], ["M9", 136.387, 84.940], ["M9", 136.387, 86.540], ["M9", 136.387, 88.140], ["M9", 136.387, 89.740], ["M9", 136.387, 91.340], ["M9", 136.387, 92.940], ["M9", 136.387, 94.540], ["M9", 136.387, 96.140], ["M9", 136.387, 97.740], ["M9", 141.787, 84.940], ["M9", 141.787, 86.540], ["M9", 141.787, 88.140], ["M9", 141.787, 89.740], ["M9", 141.787, 91.340], ["M9", 141.787, 92.940], ["M9", 141.787, 94.540], ["M9", 141.787, 96.140], ["M9", 141.787, 97.740], ["M9", 130.987, 134.940], ["M9", 130.987, 136.540], ["M9", 130.987, 138.140], ["M9", 130.987, 139.740], ["M9", 130.987, 141.340], ["M9", 130.987, 142.940], ["M9", 130.987, 144.540], ["M9", 130.987, 146.140], ["M9", 130.987, 147.740], ["M9", 136.387, 134.940], ["M9", 136.387, 136.540], ["M9", 136.387, 138.140], ["M9", 136.387, 139.740], ["M9", 136.387, 141.340], ["M9", 136.387, 142.940], ["M9", 136.387, 144.540], ["M9", 136.387, 146.140], ["M9", 136.387, 147.740], ["M9", 141.787, 134.940], ["M9", 141.787, 136.540], ["M9", 141.787, 138.140], ["M9", 141.787, 139.740], ["M9", 141.787, 141.340], ["M9", 141.787, 142.940], ["M9", 141.787, 144.540], ["M9", 141.787, 146.140], ["M9", 141.787, 147.740], ["M9", 184.987, 34.940], ["M9", 184.987, 36.540], ["M9", 184.987, 38.140], ["M9", 184.987, 39.740], ["M9", 184.987, 41.340], ["M9", 184.987, 42.940], ["M9", 184.987, 44.540], ["M9", 184.987, 46.140], ["M9", 184.987, 47.740], ["M9", 190.387, 34.940], ["M9", 190.387, 36.540], ["M9", 190.387, 38.140], ["M9", 190.387, 39.740], ["M9", 190.387, 41.340], ["M9", 190.387, 42.940], ["M9", 190.387, 44.540], ["M9", 190.387, 46.140], ["M9", 190.387, 47.740], ["M9", 184.987, 84.940], ["M9", 184.987, 86.540], ["M9", 184.987, 88.140], ["M9", 184.987, 89.740], ["M9", 184.987, 91.340], ["M9", 184.987, 92.940], ["M9", 184.987, 94.540], ["M9", 184.987, 96.140], ["M9", 184.987, 97.740], ["M9", 190.387, 84.940], ["M9", 190.387, 86.540], ["M9", 190.387, 88.140], ["M9", 190.387, 89.740], ["M9", 190.387, 91.340], ["M9", 190.387, 92.940], ["M9", 190.387, 94.540], ["M9", 190.387, 96.140], ["M9", 190.387, 97.740], ["M9", 184.987, 134.940], ["M9", 184.987, 136.540], ["M9", 184.987, 138.140], ["M9", 184.987, 139.740], ["M9", 184.987, 141.340], ["M9", 184.987, 142.940], ["M9", 184.987, 144.540], ["M9", 184.987, 146.140], ["M9", 184.987, 147.740], ["M9", 190.387, 134.940], ["M9", 190.387, 136.540], ["M9", 190.387, 138.140], ["M9", 190.387, 139.740], ["M9", 190.387, 141.340], ["M9", 190.387, 142.940], ["M9", 190.387, 144.540], ["M9", 190.387, 146.140], ["M9", 190.387, 147.740]]
sources.VSS = [["M9", 14.887, 9.940], ["M9", 14.887, 11.540], ["M9", 14.887, 13.140], ["M9", 14.887, 14.740], ["M9", 14.887, 16.340], ["M9", 14.887, 17.940], ["M9", 14.887, 19.540], ["M9", 14.887, 21.140], ["M9", 14.887, 22.740], ["M9", 9.487, 9.940], ["M9", 9.487, 11.540], ["M9", 9.487, 13.140], ["M9", 9.487, 14.740], ["M9", 9.487, 16.340], ["M9", 9.487, 17.940], ["M9", 9.487, 19.540], ["M9", 9.487, 21.140], ["M9", 9.487, 22.740], ["M9", 14.887, 59.940], ["M9", 14.887, 61.540], ["M9", 14.887, 63.140], ["M9", 14.887, 64.740], ["M9", 14.887, 66.340], ["M9", 14.887, 67.940], ["M9", 14.887, 69.540], ["M9", 14.887, 71.140], ["M9", 14.887, 72.740], ["M9", 9.487, 59.940], ["M9", 9.487, 61.540], ["M9", 9.487, 63.140], ["M9", 9.487, 64.740], ["M9", 9.487, 66.340], ["M9", 9.487, 67.940], ["M9", 9.487, 69.540], ["M9", 9.487, 71.140], ["M9", 9.487, 72.740], ["M9", 14.887, 109.940], ["M9", 14.887, 111.540], ["M9", 14.887, 113.140], ["M9", 14.887, 114.740], ["M9", 14.887, 116.340], ["M9", 14.887, 117.940], ["M9", 14.887, 119.540], ["M9", 14.887, 121.140], ["M9", 14.887, 122.740], ["M9", 9.487, 109.940], ["M9", 9.487, 111.540], ["M9", 9.487, 113.140], ["M9", 9.487, 114.740], ["M9", 9.487, 116.340], ["M9", 9.487, 117.940], ["M9", 9.487, 119.540], ["M9", 9.487, 121.140], ["M9", 9.487, 122.740], ["M9", 58.087, 9.940], ["M9", 58.087, 11.540], ["M9", 58.087, 13.140], ["M9", 58.087, 14.740], ["M9", 58.087, 16.340], ["M9", 58.087, 17.940], ["M9", 58.087, 19.540], ["M9", 58.087, 21.140], ["M9", 58.087, 22.740], ["M9", 63.487, 9.940], ["M9", 63.487, 11.540], ["M9", 63.487, 13.140], ["M9", 63.487, 14.740], ["M9", 63.487, 16.340], ["M9", 63.487, 17.940], ["M9", 63.487, 19.540], ["M9", 63.487, 21.140], ["M9", 63.487, 22.740], ["M9", 68.887, 9.940], ["M9", 68.887, 11.540], ["M9", 68.887, 13.140], ["M9", 68.887, 14.740], ["M9", 68.887, 16.340], ["M9", 68.887, 17.940], ["M9", 68.887, 19.540], ["M9", 68.887, 21.140], ["M9", 68.887, 22.740], ["M9", 58.087, 59.940], ["M9", 58.087, 61.540], ["M9", 58.087, 63.140], ["M9", 58.087, 64.740], ["M9", 58.087, 66.340], ["M9", 58.087, 67.940], ["M9", 58.087, 69.540], ["M9", 58.087, 71.140], ["M9", 58.087, 72.740], ["M9", 63.487, 59.940], ["M9", 63.487, 61.540], ["M9", 63.487, 63.140], ["M9", 63.487, 64.740], ["M9", 63.487, 66.340], ["M9", 63.487, 67.940], ["M9", 63.487, 69.540], ["M9", 63.487, 71.140], ["M9", 63.487, 72.740], ["M9", 68.887, 59.940], ["M9", 68.887, 61.540], ["M9", 68.887, 63.140], ["M9", 68.887, 64.740], ["M9", 68.887, 66.340], ["M9", 68.887, 67.940], ["M9", 68.887, 69.540], ["M9", 68.887, 71.140], ["M9", 68.887, 72.740], ["M9", 58.087, 109.940], ["M9", 58.087, 111.540], ["M9", 58.087, 113.140], ["M9", 58.087, 114.740], ["M9", 58.087, 116.340], ["M9", 58.087, 117.940], ["M9", 58.087, 119.540], ["M9", 58.087, 121.140], ["M9", 58.087, 122.740], ["M9", 63.487, 109.940], ["M9", 63.487, 111.540], ["M9", 63.487, 113.140], ["M9", 63.487, 114.740], ["M9", 63.487, 116.340], ["M9", 63.487, 117.940], ["M9", 63.487, 119.540], ["M9", 63.487, 121.140], ["M9", 63.487, 122.740], ["M9", 68.887, 109.940], ["M9", 68.887, 111.540], ["M9", 68.887, 113.140], ["M9", 68.887, 114.740], ["M9", 68.887, 116.340], ["M9", 68.887, 117.940], ["M9", 68.887, 119.540], ["M9", 68.887, 121.140], ["M9", 68.887, 122.740], ["M9", 106.687, 9.940], ["M9", 106.687, 11.540], ["M9", 106.687, 13.140], ["M9", 106.687, 14.740], ["M9", 106.687, 16.340], ["M9", 106.687, 17.940], ["M9", 106.687, 19.540], ["M9", 106.687, 21.140], ["M9", 106.687, 22.740], ["M9", 112.087, 9.940], ["M9", 112.087, 11.540], ["M9", 112.087, 13.140], ["M9", 112.087, 14.740], ["M9", 112.087, 16.340], ["M9", 112.087, 17.940], ["M9", 112.087, 19.540], ["M9", 112.087, 21.140], ["M9", 112.087, 22.740], ["M9", 117.487, 9.940], ["M9", 117.487, 11.540], ["M9", 117.487, 13.140], ["M9", 117.487, 14.740], ["M9", 117.487, 16.340], ["M9", 117.487, 17.940], ["M9", 117.487, 19.540], ["M9", 117.487, 21.140], ["M9", 117.487, 22.740], ["M9", 106.687, 59.940], ["M9", 106.687, 61.540], ["M9", 106.687, 63.140], ["M9", 106.687, 64.740], ["M9", 106.687, 66.340], ["M9", 106.687, 67.940], ["M9", 106.687, 69.540], ["M9", 106.687, 71.140], ["M9", 106.687, 72.740], ["M9", 112.087, 59.940], ["M9", 112.087, 61.540], ["M9", 112.087, 63.140], ["M9", 112.087, 64.740], ["M9", 112.087, 66.340], ["M9", 112.087, 67.940], ["M9", 112.087, 69.540], ["M9", 112.087, 71.140], ["M9", 112.087, 72.740], ["M9", 117.487, 59.940], ["M9", 117.487, 61.540], ["M9", 117.487, 63.140], ["M9", 117.487, 64.740], ["M9", 117.487, 66.340], ["M9", 117.487, 67.940], ["M9", 117.487, 69.540], ["M9", 117.487, 71.140], ["M9", 117.487, 72.740], ["M9", 106.687, 109.940], ["M9", 106.687, 111.540], ["M9", 106.687, 113.140], ["M9", 106.687, 114.740], ["M9", 106.687, 116.340], ["M9", 106.687, 117.940], ["M9", 106.687, 119.540], ["M9", 106.687, 121.140], ["M9", 106.687, 122.740], ["M9", 112.087, 109.940], ["M9", 112.087, 111.540], ["M9", 112.087, 113.140], ["M9", 112.087, 114.740], ["M9", 112.087, 116.340], ["M9", 112.087, 117.940], ["M9", 112.087, 119.540], ["M9", 112.087, 121.140], ["M9", 112.087, 122.740], ["M9", 117.487, 109.940], ["M9", 117.487, 111.540], ["M9", 117.487, 113.140], ["M9", 117.487, 114.740], ["M9", 117.487, 116.340], ["M9", 117.487, 117.940], ["M9", 117.487, 119.540], ["M9", 117.487, 121.140], ["M9", 117.487, 122.740], ["M9", 160.687, 9.940], ["M9", 160.687, 11.540], ["M9", 160.687, 13.140], ["M9", 160.687, 14.740], ["M9", 160.687, 16.340], ["M9", 160.687, 17.940], ["M9", 160.687, 19.540], ["M9", 160.687, 21.140], ["M9", 160.687, 22.740], ["M9", 166.087, 9.940], ["M9", 166.087, 11.540], ["M9", 166.087, 13.140], ["M9", 166.087, 14.740], ["M9", 166.087, 16.340], ["M9", 166.087, 17.940], ["M9", 166.087, 19.540], ["M9", 166.087, 21.140], ["M9", 166.087, 22.740], ["M9", 160.687, 59.940], ["M9", 160.687, 61.540], ["M9", 160.687, 63.140], ["M9", 160.687, 64.740], ["M9", 160.687, 66.340], ["M9", 160.687, 67.940], ["M9", 160.687, 69.540], ["M9", 160.687, 71.140], ["M9", 160.687, 72.740], ["M9", 166.087, 59.940], ["M9", 166.087, 61.540], ["M9", 166.087, 63.140], ["M9", 166.087, 64.740], ["M9", 166.087, 66.340], ["M9", 166.087, 67.940], ["M9", 166.087, 69.540], ["M9", 166.087, 71.140], ["M9", 166.087, 72.740], ["M9", 160.687, 109.940], ["M9", 160.687, 111.540], ["M9", 160.687, 113.140], ["M9", 160.687, 114.740], ["M9", 160.687, 116.340], ["M9", 160.687, 117.940], ["M9", 160.687, 119.540], ["M9", 160.687, 121.140], ["M9", 160.687, 122.740], ["M9", 166.087, 109.940], ["M9", 166.087, 111.540], ["M9", 166.087, 113.140], ["M9", 166.087, 114.740], ["M9", 166.087, 116.340], ["M9", 166.087, 117.940], ["M9", 166.087, 119.540], ["M9", 166.087, 121.140], ["M9", 166.087, 122.740], ["M9", 209.287, 9.940], ["M9", 209.287, 11.540], ["M9", 209.287, 13.140], ["M9", 209.287, 14.740], ["M9", 209.287, 16.340], ["M9", 209.287, 17.940], ["M9", 209.287, 19.540], ["M9", 209.287, 21.140], ["M9", 209.287, 22.740], ["M9", 214.687, 9.940], ["M9", 214.687, 11.540], ["M9", 214.687, 13.140], ["M9", 214.687, 14.740], ["M9", 214.687, 16.340], ["M9", 214.687, 17.940], ["M9", 214.687, 19.540], ["M9", 214.687, 21.140], ["M9", 214.687, 22.740], ["M9", 220.087, 9.940], ["M9", 220.087, 11.540], ["M9", 220.087, 13.140], ["M9", 220.087, 14.740], ["M9", 220.087, 16.340], ["M9", 220.087, 17.940], ["M9", 220.087, 19.540], ["M9", 220.087, 21.140], ["M9", 220.087, 22.740], ["M9", 209.287, 59.940], ["M9", 209.287, 61.540], ["M9", 209.287, 63.140], ["M9", 209.287, 64.740], ["M9", 209.287, 66.340], ["M9", 209.287, 67.940], ["M9", 209.287, 69.540], ["M9", 209.287, 71.140], ["M9", 209.287, 72.740], ["M9", 214.687, 59.940], ["M9", 214.687, 61.540], ["M9", 214.687, 63.140], ["M9", 214.687, 64.740], ["M9", 214.687, 66.340], ["M9", 214.687, 67.940], ["M9", 214.687, 69.540], ["M9", 214.687, 71.140], ["M9", 214.687, 72.740], ["M9", 220.087, 59.940], ["M9", 220.087, 61.540], ["M9", 220.087, 63.140], ["M9", 220.087, 64.740], ["M9", 220.087, 66.340], ["M9", 220.087, 67.940], ["M9", 220.087, 69.540], ["M9", 220.087, 71.140], ["M9", 220.087, 72.740], ["M9", 209.287, 109.940], ["M9", 209.287, 111.540], ["M9", 209.287, 113.140], ["M9", 209.287, 114.740], ["M9", 209.287, 116.340], ["M9", 209.287, 117.940], ["M9", 209.287, 119.540], ["M9", 209.287, 121.140], ["M9", 209.287, 122.740], ["M9", 214.687, 109.940], ["M9", 214.687, 111.540], ["M9", 214.687, 113.140], ["M9", 214.687, 114.740], ["M9", 214.687, 116.340], ["M9", 214.687, 117.940], ["M9", 214.687, 119.540], ["M9", 214.687, 121.140], ["M9", 214.687, 122.740], ["M9", 220.087, 109.940], ["M9", 220.087, 111.540], ["M9", 220.087, 113.140], ["M9", 220.087, 114.740], ["M9", 220.087, 116.340], ["M9", 220.087, 117.940], ["M9", 220.087, 119.540], ["M9", 220.087, 121.140], ["M9", 220.087, 122.740]]
