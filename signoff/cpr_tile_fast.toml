include = "signoff/cpr_tile_fast.limits.toml"
name = "cpr_tile_fast"
design = "designs/cpr_tile_fast.json"

# the build folder; -D tile=build/narrow/tile times release 2.1's tile against these limits
[vars]
tile = "build/fast/tile"

# release 3.0's tile: release 1.2's RTL and floorplan at 1.125 GHz, with crosstalk in every repair

[files]
synth = "$tile/synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# functional mode, scan_en held at 0

# Tile port budgets: the top takes 533 ps of every crossing (60% of the period, as at 1.0625 GHz), the tile the rest
[[timing.port]]
name = "*"
input_ns = [0.02, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_tile_fast.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_tile_fast.sdc"]

# tile 0's traffic in the top's sustained workload, replayed at the tile's ports
[power]
workload = "test=tile_workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
