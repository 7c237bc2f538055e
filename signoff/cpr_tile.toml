include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth.v"
def = "build/cpr_tile/final.def"
gds = "build/cpr_tile/final.gds"

# functional mode, scan_en held at 0

# Tile port budgets: the top takes 565 ps of every crossing, the tile the rest
[[timing.port]]
name = "*"
input_ns = [0.02, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_tile.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_tile.sdc"]

# the top's SRAMs, for the bench that runs the tile inside the top
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the tile alone, every output checked in every cycle, resets with inputs in flight
[[extra_bench]]
top = "cpr_tile_tb"
files = ["tb/cpr_tile_tb.sv"]
plusargs = ["+test=tile_datapath", "+test=tile_resets"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
