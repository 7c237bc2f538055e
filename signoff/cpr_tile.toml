include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth.v"
def = "build/cpr_tile/final.def"
gds = "build/cpr_tile/final.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_tile.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_tile.sdc"]

[[macro]]
name = "ICGx1_ASAP7_75t_R"
model = ["tb/macros/ICGx1_ASAP7_75t_R.sv"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
