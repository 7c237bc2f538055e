include = "signoff/cpr_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpr_top/synth.v"
def = "build/cpr_top/final.def"
gds = "build/cpr_top/final.gds"

# functional mode, scan_en held at 0

# reset and scan enable, south edge at the spine
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.376]

# scan chain ends, south edge
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]

# the stream ports keep their functional budgets while shifting
[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_top.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_ss.lib", typical = "build/cpr_tile/views/cpr_tile_tt.lib", fast = "build/cpr_tile/views/cpr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
