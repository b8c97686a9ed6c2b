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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement after the first global placement"
