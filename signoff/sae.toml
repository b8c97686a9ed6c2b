include = "signoff/sae.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sae/synth/sae_top.v"
def = "build/sae/final.def"
gds = "build/sae/final.gds"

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
plusargs = ["+test=long", "+test=change"]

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
# Bump feed points on the M9 straps, as the power-grid stage writes them to bumps.txt:
# five points across each 16 um bump, bumps 50 um apart for each rail.
[power]
workload = "test=workload"
sources.VDD = [["M9", 37.060, 22.840], ["M9", 37.060, 25.840], ["M9", 37.060, 28.840], ["M9", 37.060, 31.840], ["M9", 37.060, 34.840], ["M9", 37.060, 72.840], ["M9", 37.060, 75.840], ["M9", 37.060, 78.840], ["M9", 37.060, 81.840], ["M9", 37.060, 84.840], ["M9", 37.060, 122.840], ["M9", 37.060, 125.840], ["M9", 37.060, 128.840], ["M9", 37.060, 131.840], ["M9", 37.060, 134.840], ["M9", 87.060, 22.840], ["M9", 87.060, 25.840], ["M9", 87.060, 28.840], ["M9", 87.060, 31.840], ["M9", 87.060, 34.840], ["M9", 87.060, 72.840], ["M9", 87.060, 75.840], ["M9", 87.060, 78.840], ["M9", 87.060, 81.840], ["M9", 87.060, 84.840], ["M9", 87.060, 122.840], ["M9", 87.060, 125.840], ["M9", 87.060, 128.840], ["M9", 87.060, 131.840], ["M9", 87.060, 134.840], ["M9", 137.060, 22.840], ["M9", 137.060, 25.840], ["M9", 137.060, 28.840], ["M9", 137.060, 31.840], ["M9", 137.060, 34.840], ["M9", 137.060, 72.840], ["M9", 137.060, 75.840], ["M9", 137.060, 78.840], ["M9", 137.060, 81.840], ["M9", 137.060, 84.840], ["M9", 137.060, 122.840], ["M9", 137.060, 125.840], ["M9", 137.060, 128.840], ["M9", 137.060, 131.840], ["M9", 137.060, 134.840], ["M9", 187.060, 22.840], ["M9", 187.060, 25.840], ["M9", 187.060, 28.840], ["M9", 187.060, 31.840], ["M9", 187.060, 34.840], ["M9", 187.060, 72.840], ["M9", 187.060, 75.840], ["M9", 187.060, 78.840], ["M9", 187.060, 81.840], ["M9", 187.060, 84.840], ["M9", 187.060, 122.840], ["M9", 187.060, 125.840], ["M9", 187.060, 128.840], ["M9", 187.060, 131.840], ["M9", 187.060, 134.840]]
sources.VSS = [["M9", 12.060, 22.840], ["M9", 12.060, 25.840], ["M9", 12.060, 28.840], ["M9", 12.060, 31.840], ["M9", 12.060, 34.840], ["M9", 12.060, 72.840], ["M9", 12.060, 75.840], ["M9", 12.060, 78.840], ["M9", 12.060, 81.840], ["M9", 12.060, 84.840], ["M9", 12.060, 122.840], ["M9", 12.060, 125.840], ["M9", 12.060, 128.840], ["M9", 12.060, 131.840], ["M9", 12.060, 134.840], ["M9", 62.060, 22.840], ["M9", 62.060, 25.840], ["M9", 62.060, 28.840], ["M9", 62.060, 31.840], ["M9", 62.060, 34.840], ["M9", 62.060, 72.840], ["M9", 62.060, 75.840], ["M9", 62.060, 78.840], ["M9", 62.060, 81.840], ["M9", 62.060, 84.840], ["M9", 62.060, 122.840], ["M9", 62.060, 125.840], ["M9", 62.060, 128.840], ["M9", 62.060, 131.840], ["M9", 62.060, 134.840], ["M9", 112.060, 22.840], ["M9", 112.060, 25.840], ["M9", 112.060, 28.840], ["M9", 112.060, 31.840], ["M9", 112.060, 34.840], ["M9", 112.060, 72.840], ["M9", 112.060, 75.840], ["M9", 112.060, 78.840], ["M9", 112.060, 81.840], ["M9", 112.060, 84.840], ["M9", 112.060, 122.840], ["M9", 112.060, 125.840], ["M9", 112.060, 128.840], ["M9", 112.060, 131.840], ["M9", 112.060, 134.840], ["M9", 162.060, 22.840], ["M9", 162.060, 25.840], ["M9", 162.060, 28.840], ["M9", 162.060, 31.840], ["M9", 162.060, 34.840], ["M9", 162.060, 72.840], ["M9", 162.060, 75.840], ["M9", 162.060, 78.840], ["M9", 162.060, 81.840], ["M9", 162.060, 84.840], ["M9", 162.060, 122.840], ["M9", 162.060, 125.840], ["M9", 162.060, 128.840], ["M9", 162.060, 131.840], ["M9", 162.060, 134.840], ["M9", 212.060, 22.840], ["M9", 212.060, 25.840], ["M9", 212.060, 28.840], ["M9", 212.060, 31.840], ["M9", 212.060, 34.840], ["M9", 212.060, 72.840], ["M9", 212.060, 75.840], ["M9", 212.060, 78.840], ["M9", 212.060, 81.840], ["M9", 212.060, 84.840], ["M9", 212.060, 122.840], ["M9", 212.060, 125.840], ["M9", 212.060, 128.840], ["M9", 212.060, 131.840], ["M9", 212.060, 134.840]]
