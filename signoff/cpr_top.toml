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

# supply bumps over the M9 straps, each rail's 50 um apart
[power]
# written by flow/power_sources.py: 16 bump columns 25 um apart, alternating VDD and VSS, 4 rows 50 um apart, 16 um pads
sources.VDD = [["M9", 4.140, 20.850], ["M9", 14.940, 20.850], ["M9", 4.140, 70.850], ["M9", 14.940, 70.850], ["M9", 4.140, 120.850], ["M9", 14.940, 120.850], ["M9", 4.140, 170.850], ["M9", 14.940, 170.850], ["M9", 58.140, 20.850], ["M9", 58.140, 70.850], ["M9", 58.140, 120.850], ["M9", 58.140, 170.850], ["M9", 112.140, 20.850], ["M9", 112.140, 70.850], ["M9", 112.140, 120.850], ["M9", 112.140, 170.850], ["M9", 155.340, 20.850], ["M9", 166.140, 20.850], ["M9", 155.340, 70.850], ["M9", 166.140, 70.850], ["M9", 155.340, 120.850], ["M9", 166.140, 120.850], ["M9", 155.340, 170.850], ["M9", 166.140, 170.850], ["M9", 209.340, 20.850], ["M9", 209.340, 70.850], ["M9", 209.340, 120.850], ["M9", 209.340, 170.850], ["M9", 252.540, 20.850], ["M9", 263.340, 20.850], ["M9", 252.540, 70.850], ["M9", 263.340, 70.850], ["M9", 252.540, 120.850], ["M9", 263.340, 120.850], ["M9", 252.540, 170.850], ["M9", 263.340, 170.850], ["M9", 306.540, 20.850], ["M9", 317.340, 20.850], ["M9", 306.540, 70.850], ["M9", 317.340, 70.850], ["M9", 306.540, 120.850], ["M9", 317.340, 120.850], ["M9", 306.540, 170.850], ["M9", 317.340, 170.850], ["M9", 360.540, 20.850], ["M9", 360.540, 70.850], ["M9", 360.540, 120.850], ["M9", 360.540, 170.850]]
sources.VSS = [["M9", 33.940, 20.850], ["M9", 33.940, 70.850], ["M9", 33.940, 120.850], ["M9", 33.940, 170.850], ["M9", 87.940, 20.850], ["M9", 87.940, 70.850], ["M9", 87.940, 120.850], ["M9", 87.940, 170.850], ["M9", 131.140, 20.850], ["M9", 141.940, 20.850], ["M9", 131.140, 70.850], ["M9", 141.940, 70.850], ["M9", 131.140, 120.850], ["M9", 141.940, 120.850], ["M9", 131.140, 170.850], ["M9", 141.940, 170.850], ["M9", 185.140, 20.850], ["M9", 185.140, 70.850], ["M9", 185.140, 120.850], ["M9", 185.140, 170.850], ["M9", 228.340, 20.850], ["M9", 239.140, 20.850], ["M9", 228.340, 70.850], ["M9", 239.140, 70.850], ["M9", 228.340, 120.850], ["M9", 239.140, 120.850], ["M9", 228.340, 170.850], ["M9", 239.140, 170.850], ["M9", 282.340, 20.850], ["M9", 293.140, 20.850], ["M9", 282.340, 70.850], ["M9", 293.140, 70.850], ["M9", 282.340, 120.850], ["M9", 293.140, 120.850], ["M9", 282.340, 170.850], ["M9", 293.140, 170.850], ["M9", 336.340, 20.850], ["M9", 336.340, 70.850], ["M9", 336.340, 120.850], ["M9", 336.340, 170.850], ["M9", 379.540, 20.850], ["M9", 390.340, 20.850], ["M9", 379.540, 70.850], ["M9", 390.340, 70.850], ["M9", 379.540, 120.850], ["M9", 390.340, 120.850], ["M9", 379.540, 170.850], ["M9", 390.340, 170.850]]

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
