include = "signoff/cpr_top_fast.limits.toml"
name = "cpr_top_fast"
design = "designs/cpr_top_fast.json"

# the build folder; -D build=build/narrow times release 2.1's databases against these limits
[vars]
build = "build/fast"

# release 3.0: release 2.1's function and outline at 1.125 GHz, both levels repaired with crosstalk
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# functional mode, scan_en held at 0

# reset and scan enable, south edge at the spine
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.355]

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
input_ns = [0.0, 0.355]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 0.444]

# supply bumps over the M9 straps, each rail's 50 um apart
[power]
# written by flow/power_sources.py: 15 bump columns 25 um apart, alternating VDD and VSS, 4 rows 50 um apart, 16 um pads
sources.VDD = [["M9", 10.768, 10.745], ["M9", 10.768, 12.745], ["M9", 10.768, 14.745], ["M9", 10.768, 16.745], ["M9", 10.768, 18.745], ["M9", 10.768, 20.745], ["M9", 10.768, 22.745], ["M9", 10.768, 24.745], ["M9", 16.912, 10.745], ["M9", 16.912, 12.745], ["M9", 16.912, 14.745], ["M9", 16.912, 16.745], ["M9", 16.912, 18.745], ["M9", 16.912, 20.745], ["M9", 16.912, 22.745], ["M9", 16.912, 24.745], ["M9", 23.056, 10.745], ["M9", 23.056, 12.745], ["M9", 23.056, 14.745], ["M9", 23.056, 16.745], ["M9", 23.056, 18.745], ["M9", 23.056, 20.745], ["M9", 23.056, 22.745], ["M9", 23.056, 24.745], ["M9", 10.768, 60.745], ["M9", 10.768, 62.745], ["M9", 10.768, 64.745], ["M9", 10.768, 66.745], ["M9", 10.768, 68.745], ["M9", 10.768, 70.745], ["M9", 10.768, 72.745], ["M9", 10.768, 74.745], ["M9", 16.912, 60.745], ["M9", 16.912, 62.745], ["M9", 16.912, 64.745], ["M9", 16.912, 66.745], ["M9", 16.912, 68.745], ["M9", 16.912, 70.745], ["M9", 16.912, 72.745], ["M9", 16.912, 74.745], ["M9", 23.056, 60.745], ["M9", 23.056, 62.745], ["M9", 23.056, 64.745], ["M9", 23.056, 66.745], ["M9", 23.056, 68.745], ["M9", 23.056, 70.745], ["M9", 23.056, 72.745], ["M9", 23.056, 74.745], ["M9", 10.768, 110.745], ["M9", 10.768, 112.745], ["M9", 10.768, 114.745], ["M9", 10.768, 116.745], ["M9", 10.768, 118.745], ["M9", 10.768, 120.745], ["M9", 10.768, 122.745], ["M9", 10.768, 124.745], ["M9", 16.912, 110.745], ["M9", 16.912, 112.745], ["M9", 16.912, 114.745], ["M9", 16.912, 116.745], ["M9", 16.912, 118.745], ["M9", 16.912, 120.745], ["M9", 16.912, 122.745], ["M9", 16.912, 124.745], ["M9", 23.056, 110.745], ["M9", 23.056, 112.745], ["M9", 23.056, 114.745], ["M9", 23.056, 116.745], ["M9", 23.056, 118.745], ["M9", 23.056, 120.745], ["M9", 23.056, 122.745], ["M9", 23.056, 124.745], ["M9", 10.768, 160.745], ["M9", 10.768, 162.745], ["M9", 10.768, 164.745], ["M9", 10.768, 166.745], ["M9", 10.768, 168.745], ["M9", 10.768, 170.745], ["M9", 10.768, 172.745], ["M9", 10.768, 174.745], ["M9", 16.912, 160.745], ["M9", 16.912, 162.745], ["M9", 16.912, 164.745], ["M9", 16.912, 166.745], ["M9", 16.912, 168.745], ["M9", 16.912, 170.745], ["M9", 16.912, 172.745], ["M9", 16.912, 174.745], ["M9", 23.056, 160.745], ["M9", 23.056, 162.745], ["M9", 23.056, 164.745], ["M9", 23.056, 166.745], ["M9", 23.056, 168.745], ["M9", 23.056, 170.745], ["M9", 23.056, 172.745], ["M9", 23.056, 174.745], ["M9", 59.920, 10.745], ["M9", 59.920, 12.745], ["M9", 59.920, 14.745], ["M9", 59.920, 16.745], ["M9", 59.920, 18.745], ["M9", 59.920, 20.745], ["M9", 59.920, 22.745], ["M9", 59.920, 24.745], ["M9", 66.064, 10.745], ["M9", 66.064, 12.745], ["M9", 66.064, 14.745], ["M9", 66.064, 16.745], ["M9", 66.064, 18.745], ["M9", 66.064, 20.745], ["M9", 66.064, 22.745], ["M9", 66.064, 24.745], ["M9", 72.208, 10.745], ["M9", 72.208, 12.745], ["M9", 72.208, 14.745], ["M9", 72.208, 16.745], ["M9", 72.208, 18.745], ["M9", 72.208, 20.745], ["M9", 72.208, 22.745], ["M9", 72.208, 24.745], ["M9", 59.920, 60.745], ["M9", 59.920, 62.745], ["M9", 59.920, 64.745], ["M9", 59.920, 66.745], ["M9", 59.920, 68.745], ["M9", 59.920, 70.745], ["M9", 59.920, 72.745], ["M9", 59.920, 74.745], ["M9", 66.064, 60.745], ["M9", 66.064, 62.745], ["M9", 66.064, 64.745], ["M9", 66.064, 66.745], ["M9", 66.064, 68.745], ["M9", 66.064, 70.745], ["M9", 66.064, 72.745], ["M9", 66.064, 74.745], ["M9", 72.208, 60.745], ["M9", 72.208, 62.745], ["M9", 72.208, 64.745], ["M9", 72.208, 66.745], ["M9", 72.208, 68.745], ["M9", 72.208, 70.745], ["M9", 72.208, 72.745], ["M9", 72.208, 74.745], ["M9", 59.920, 110.745], ["M9", 59.920, 112.745], ["M9", 59.920, 114.745], ["M9", 59.920, 116.745], ["M9", 59.920, 118.745], ["M9", 59.920, 120.745], ["M9", 59.920, 122.745], ["M9", 59.920, 124.745], ["M9", 66.064, 110.745], ["M9", 66.064, 112.745], ["M9", 66.064, 114.745], ["M9", 66.064, 116.745], ["M9", 66.064, 118.745], ["M9", 66.064, 120.745], ["M9", 66.064, 122.745], ["M9", 66.064, 124.745], ["M9", 72.208, 110.745], ["M9", 72.208, 112.745], ["M9", 72.208, 114.745], ["M9", 72.208, 116.745], ["M9", 72.208, 118.745], ["M9", 72.208, 120.745], ["M9", 72.208, 122.745], ["M9", 72.208, 124.745], ["M9", 59.920, 160.745], ["M9", 59.920, 162.745], ["M9", 59.920, 164.745], ["M9", 59.920, 166.745], ["M9", 59.920, 168.745], ["M9", 59.920, 170.745], ["M9", 59.920, 172.745], ["M9", 59.920, 174.745], ["M9", 66.064, 160.745], ["M9", 66.064, 162.745], ["M9", 66.064, 164.745], ["M9", 66.064, 166.745], ["M9", 66.064, 168.745], ["M9", 66.064, 170.745], ["M9", 66.064, 172.745], ["M9", 66.064, 174.745], ["M9", 72.208, 160.745], ["M9", 72.208, 162.745], ["M9", 72.208, 164.745], ["M9", 72.208, 166.745], ["M9", 72.208, 168.745], ["M9", 72.208, 170.745], ["M9", 72.208, 172.745], ["M9", 72.208, 174.745], ["M9", 109.072, 10.745], ["M9", 109.072, 12.745], ["M9", 109.072, 14.745], ["M9", 109.072, 16.745], ["M9", 109.072, 18.745], ["M9", 109.072, 20.745], ["M9", 109.072, 22.745], ["M9", 109.072, 24.745], ["M9", 115.216, 10.745], ["M9", 115.216, 12.745], ["M9", 115.216, 14.745], ["M9", 115.216, 16.745], ["M9", 115.216, 18.745], ["M9", 115.216, 20.745], ["M9", 115.216, 22.745], ["M9", 115.216, 24.745], ["M9", 121.360, 10.745], ["M9", 121.360, 12.745], ["M9", 121.360, 14.745], ["M9", 121.360, 16.745], ["M9", 121.360, 18.745], ["M9", 121.360, 20.745], ["M9", 121.360, 22.745], ["M9", 121.360, 24.745], ["M9", 109.072, 60.745], ["M9", 109.072, 62.745], ["M9", 109.072, 64.745], ["M9", 109.072, 66.745], ["M9", 109.072, 68.745], ["M9", 109.072, 70.745], ["M9", 109.072, 72.745], ["M9", 109.072, 74.745], ["M9", 115.216, 60.745], ["M9", 115.216, 62.745], ["M9", 115.216, 64.745], ["M9", 115.216, 66.745], ["M9", 115.216, 68.745], ["M9", 115.216, 70.745], ["M9", 115.216, 72.745], ["M9", 115.216, 74.745], ["M9", 121.360, 60.745], ["M9", 121.360, 62.745], ["M9", 121.360, 64.745], ["M9", 121.360, 66.745], ["M9", 121.360, 68.745], ["M9", 121.360, 70.745], ["M9", 121.360, 72.745], ["M9", 121.360, 74.745], ["M9", 109.072, 110.745], ["M9", 109.072, 112.745], ["M9", 109.072, 114.745], ["M9", 109.072, 116.745], ["M9", 109.072, 118.745], ["M9", 109.072, 120.745], ["M9", 109.072, 122.745], ["M9", 109.072, 124.745], ["M9", 115.216, 110.745], ["M9", 115.216, 112.745], ["M9", 115.216, 114.745], ["M9", 115.216, 116.745], ["M9", 115.216, 118.745], ["M9", 115.216, 120.745], ["M9", 115.216, 122.745], ["M9", 115.216, 124.745], ["M9", 121.360, 110.745], ["M9", 121.360, 112.745], ["M9", 121.360, 114.745], ["M9", 121.360, 116.745], ["M9", 121.360, 118.745], ["M9", 121.360, 120.745], ["M9", 121.360, 122.745], ["M9", 121.360, 124.745], ["M9", 109.072, 160.745], ["M9", 109.072, 162.745], ["M9", 109.072, 164.745], ["M9", 109.072, 166.745], ["M9", 109.072, 168.745], ["M9", 109.072, 170.745], ["M9", 109.072, 172.745], ["M9", 109.072, 174.745], ["M9", 115.216, 160.745], ["M9", 115.216, 162.745], ["M9", 115.216, 164.745], ["M9", 115.216, 166.745], ["M9", 115.216, 168.745], ["M9", 115.216, 170.745], ["M9", 115.216, 172.745], ["M9", 115.216, 174.745], ["M9", 121.360, 160.745], ["M9", 121.360, 162.745], ["M9", 121.360, 164.745], ["M9", 121.360, 166.745], ["M9", 121.360, 168.745], ["M9", 121.360, 170.745], ["M9", 121.360, 172.745], ["M9", 121.360, 174.745], ["M9", 158.224, 10.745], ["M9", 158.224, 12.745], ["M9", 158.224, 14.745], ["M9", 158.224, 16.745], ["M9", 158.224, 18.745], ["M9", 158.224, 20.745], ["M9", 158.224, 22.745], ["M9", 158.224, 24.745], ["M9", 164.368, 10.745], ["M9", 164.368, 12.745], ["M9", 164.368, 14.745], ["M9", 164.368, 16.745], ["M9", 164.368, 18.745], ["M9", 164.368, 20.745], ["M9", 164.368, 22.745], ["M9", 164.368, 24.745], ["M9", 170.512, 10.745], ["M9", 170.512, 12.745], ["M9", 170.512, 14.745], ["M9", 170.512, 16.745], ["M9", 170.512, 18.745], ["M9", 170.512, 20.745], ["M9", 170.512, 22.745], ["M9", 170.512, 24.745], ["M9", 158.224, 60.745], ["M9", 158.224, 62.745], ["M9", 158.224, 64.745], ["M9", 158.224, 66.745], ["M9", 158.224, 68.745], ["M9", 158.224, 70.745], ["M9", 158.224, 72.745], ["M9", 158.224, 74.745], ["M9", 164.368, 60.745], ["M9", 164.368, 62.745], ["M9", 164.368, 64.745], ["M9", 164.368, 66.745], ["M9", 164.368, 68.745], ["M9", 164.368, 70.745], ["M9", 164.368, 72.745], ["M9", 164.368, 74.745], ["M9", 170.512, 60.745], ["M9", 170.512, 62.745], ["M9", 170.512, 64.745], ["M9", 170.512, 66.745], ["M9", 170.512, 68.745], ["M9", 170.512, 70.745], ["M9", 170.512, 72.745], ["M9", 170.512, 74.745], ["M9", 158.224, 110.745], ["M9", 158.224, 112.745], ["M9", 158.224, 114.745], ["M9", 158.224, 116.745], ["M9", 158.224, 118.745], ["M9", 158.224, 120.745], ["M9", 158.224, 122.745], ["M9", 158.224, 124.745], ["M9", 164.368, 110.745], ["M9", 164.368, 112.745], ["M9", 164.368, 114.745], ["M9", 164.368, 116.745], ["M9", 164.368, 118.745], ["M9", 164.368, 120.745], ["M9", 164.368, 122.745], ["M9", 164.368, 124.745], ["M9", 170.512, 110.745], ["M9", 170.512, 112.745], ["M9", 170.512, 114.745], ["M9", 170.512, 116.745], ["M9", 170.512, 118.745], ["M9", 170.512, 120.745], ["M9", 170.512, 122.745], ["M9", 170.512, 124.745], ["M9", 158.224, 160.745], ["M9", 158.224, 162.745], ["M9", 158.224, 164.745], ["M9", 158.224, 166.745], ["M9", 158.224, 168.745], ["M9", 158.224, 170.745], ["M9", 158.224, 172.745], ["M9", 158.224, 174.745], ["M9", 164.368, 160.745], ["M9", 164.368, 162.745], ["M9", 164.368, 164.745], ["M9", 164.368, 166.745], ["M9", 164.368, 168.745], ["M9", 164.368, 170.745], ["M9", 164.368, 172.745], ["M9", 164.368, 174.745], ["M9", 170.512, 160.745], ["M9", 170.512, 162.745], ["M9", 170.512, 164.745], ["M9", 170.512, 166.745], ["M9", 170.512, 168.745], ["M9", 170.512, 170.745], ["M9", 170.512, 172.745], ["M9", 170.512, 174.745], ["M9", 213.520, 10.745], ["M9", 213.520, 12.745], ["M9", 213.520, 14.745], ["M9", 213.520, 16.745], ["M9", 213.520, 18.745], ["M9", 213.520, 20.745], ["M9", 213.520, 22.745], ["M9", 213.520, 24.745], ["M9", 219.664, 10.745], ["M9", 219.664, 12.745], ["M9", 219.664, 14.745], ["M9", 219.664, 16.745], ["M9", 219.664, 18.745], ["M9", 219.664, 20.745], ["M9", 219.664, 22.745], ["M9", 219.664, 24.745], ["M9", 213.520, 60.745], ["M9", 213.520, 62.745], ["M9", 213.520, 64.745], ["M9", 213.520, 66.745], ["M9", 213.520, 68.745], ["M9", 213.520, 70.745], ["M9", 213.520, 72.745], ["M9", 213.520, 74.745], ["M9", 219.664, 60.745], ["M9", 219.664, 62.745], ["M9", 219.664, 64.745], ["M9", 219.664, 66.745], ["M9", 219.664, 68.745], ["M9", 219.664, 70.745], ["M9", 219.664, 72.745], ["M9", 219.664, 74.745], ["M9", 213.520, 110.745], ["M9", 213.520, 112.745], ["M9", 213.520, 114.745], ["M9", 213.520, 116.745], ["M9", 213.520, 118.745], ["M9", 213.520, 120.745], ["M9", 213.520, 122.745], ["M9", 213.520, 124.745], ["M9", 219.664, 110.745], ["M9", 219.664, 112.745], ["M9", 219.664, 114.745], ["M9", 219.664, 116.745], ["M9", 219.664, 118.745], ["M9", 219.664, 120.745], ["M9", 219.664, 122.745], ["M9", 219.664, 124.745], ["M9", 213.520, 160.745], ["M9", 213.520, 162.745], ["M9", 213.520, 164.745], ["M9", 213.520, 166.745], ["M9", 213.520, 168.745], ["M9", 213.520, 170.745], ["M9", 213.520, 172.745], ["M9", 213.520, 174.745], ["M9", 219.664, 160.745], ["M9", 219.664, 162.745], ["M9", 219.664, 164.745], ["M9", 219.664, 166.745], ["M9", 219.664, 168.745], ["M9", 219.664, 170.745], ["M9", 219.664, 172.745], ["M9", 219.664, 174.745], ["M9", 262.672, 10.745], ["M9", 262.672, 12.745], ["M9", 262.672, 14.745], ["M9", 262.672, 16.745], ["M9", 262.672, 18.745], ["M9", 262.672, 20.745], ["M9", 262.672, 22.745], ["M9", 262.672, 24.745], ["M9", 268.816, 10.745], ["M9", 268.816, 12.745], ["M9", 268.816, 14.745], ["M9", 268.816, 16.745], ["M9", 268.816, 18.745], ["M9", 268.816, 20.745], ["M9", 268.816, 22.745], ["M9", 268.816, 24.745], ["M9", 262.672, 60.745], ["M9", 262.672, 62.745], ["M9", 262.672, 64.745], ["M9", 262.672, 66.745], ["M9", 262.672, 68.745], ["M9", 262.672, 70.745], ["M9", 262.672, 72.745], ["M9", 262.672, 74.745], ["M9", 268.816, 60.745], ["M9", 268.816, 62.745], ["M9", 268.816, 64.745], ["M9", 268.816, 66.745], ["M9", 268.816, 68.745], ["M9", 268.816, 70.745], ["M9", 268.816, 72.745], ["M9", 268.816, 74.745], ["M9", 262.672, 110.745], ["M9", 262.672, 112.745], ["M9", 262.672, 114.745], ["M9", 262.672, 116.745], ["M9", 262.672, 118.745], ["M9", 262.672, 120.745], ["M9", 262.672, 122.745], ["M9", 262.672, 124.745], ["M9", 268.816, 110.745], ["M9", 268.816, 112.745], ["M9", 268.816, 114.745], ["M9", 268.816, 116.745], ["M9", 268.816, 118.745], ["M9", 268.816, 120.745], ["M9", 268.816, 122.745], ["M9", 268.816, 124.745], ["M9", 262.672, 160.745], ["M9", 262.672, 162.745], ["M9", 262.672, 164.745], ["M9", 262.672, 166.745], ["M9", 262.672, 168.745], ["M9", 262.672, 170.745], ["M9", 262.672, 172.745], ["M9", 262.672, 174.745], ["M9", 268.816, 160.745], ["M9", 268.816, 162.745], ["M9", 268.816, 164.745], ["M9", 268.816, 166.745], ["M9", 268.816, 168.745], ["M9", 268.816, 170.745], ["M9", 268.816, 172.745], ["M9", 268.816, 174.745], ["M9", 311.824, 10.745], ["M9", 311.824, 12.745], ["M9", 311.824, 14.745], ["M9", 311.824, 16.745], ["M9", 311.824, 18.745], ["M9", 311.824, 20.745], ["M9", 311.824, 22.745], ["M9", 311.824, 24.745], ["M9", 317.968, 10.745], ["M9", 317.968, 12.745], ["M9", 317.968, 14.745], ["M9", 317.968, 16.745], ["M9", 317.968, 18.745], ["M9", 317.968, 20.745], ["M9", 317.968, 22.745], ["M9", 317.968, 24.745], ["M9", 311.824, 60.745], ["M9", 311.824, 62.745], ["M9", 311.824, 64.745], ["M9", 311.824, 66.745], ["M9", 311.824, 68.745], ["M9", 311.824, 70.745], ["M9", 311.824, 72.745], ["M9", 311.824, 74.745], ["M9", 317.968, 60.745], ["M9", 317.968, 62.745], ["M9", 317.968, 64.745], ["M9", 317.968, 66.745], ["M9", 317.968, 68.745], ["M9", 317.968, 70.745], ["M9", 317.968, 72.745], ["M9", 317.968, 74.745], ["M9", 311.824, 110.745], ["M9", 311.824, 112.745], ["M9", 311.824, 114.745], ["M9", 311.824, 116.745], ["M9", 311.824, 118.745], ["M9", 311.824, 120.745], ["M9", 311.824, 122.745], ["M9", 311.824, 124.745], ["M9", 317.968, 110.745], ["M9", 317.968, 112.745], ["M9", 317.968, 114.745], ["M9", 317.968, 116.745], ["M9", 317.968, 118.745], ["M9", 317.968, 120.745], ["M9", 317.968, 122.745], ["M9", 317.968, 124.745], ["M9", 311.824, 160.745], ["M9", 311.824, 162.745], ["M9", 311.824, 164.745], ["M9", 311.824, 166.745], ["M9", 311.824, 168.745], ["M9", 311.824, 170.745], ["M9", 311.824, 172.745], ["M9", 311.824, 174.745], ["M9", 317.968, 160.745], ["M9", 317.968, 162.745], ["M9", 317.968, 164.745], ["M9", 317.968, 166.745], ["M9", 317.968, 168.745], ["M9", 317.968, 170.745], ["M9", 317.968, 172.745], ["M9", 317.968, 174.745], ["M9", 360.976, 10.745], ["M9", 360.976, 12.745], ["M9", 360.976, 14.745], ["M9", 360.976, 16.745], ["M9", 360.976, 18.745], ["M9", 360.976, 20.745], ["M9", 360.976, 22.745], ["M9", 360.976, 24.745], ["M9", 367.120, 10.745], ["M9", 367.120, 12.745], ["M9", 367.120, 14.745], ["M9", 367.120, 16.745], ["M9", 367.120, 18.745], ["M9", 367.120, 20.745], ["M9", 367.120, 22.745], ["M9", 367.120, 24.745], ["M9", 373.264, 10.745], ["M9", 373.264, 12.745], ["M9", 373.264, 14.745], ["M9", 373.264, 16.745], ["M9", 373.264, 18.745], ["M9", 373.264, 20.745], ["M9", 373.264, 22.745], ["M9", 373.264, 24.745], ["M9", 360.976, 60.745], ["M9", 360.976, 62.745], ["M9", 360.976, 64.745], ["M9", 360.976, 66.745], ["M9", 360.976, 68.745], ["M9", 360.976, 70.745], ["M9", 360.976, 72.745], ["M9", 360.976, 74.745], ["M9", 367.120, 60.745], ["M9", 367.120, 62.745], ["M9", 367.120, 64.745], ["M9", 367.120, 66.745], ["M9", 367.120, 68.745], ["M9", 367.120, 70.745], ["M9", 367.120, 72.745], ["M9", 367.120, 74.745], ["M9", 373.264, 60.745], ["M9", 373.264, 62.745], ["M9", 373.264, 64.745], ["M9", 373.264, 66.745], ["M9", 373.264, 68.745], ["M9", 373.264, 70.745], ["M9", 373.264, 72.745], ["M9", 373.264, 74.745], ["M9", 360.976, 110.745], ["M9", 360.976, 112.745], ["M9", 360.976, 114.745], ["M9", 360.976, 116.745], ["M9", 360.976, 118.745], ["M9", 360.976, 120.745], ["M9", 360.976, 122.745], ["M9", 360.976, 124.745], ["M9", 367.120, 110.745], ["M9", 367.120, 112.745], ["M9", 367.120, 114.745], ["M9", 367.120, 116.745], ["M9", 367.120, 118.745], ["M9", 367.120, 120.745], ["M9", 367.120, 122.745], ["M9", 367.120, 124.745], ["M9", 373.264, 110.745], ["M9", 373.264, 112.745], ["M9", 373.264, 114.745], ["M9", 373.264, 116.745], ["M9", 373.264, 118.745], ["M9", 373.264, 120.745], ["M9", 373.264, 122.745], ["M9", 373.264, 124.745], ["M9", 360.976, 160.745], ["M9", 360.976, 162.745], ["M9", 360.976, 164.745], ["M9", 360.976, 166.745], ["M9", 360.976, 168.745], ["M9", 360.976, 170.745], ["M9", 360.976, 172.745], ["M9", 360.976, 174.745], ["M9", 367.120, 160.745], ["M9", 367.120, 162.745], ["M9", 367.120, 164.745], ["M9", 367.120, 166.745], ["M9", 367.120, 168.745], ["M9", 367.120, 170.745], ["M9", 367.120, 172.745], ["M9", 367.120, 174.745], ["M9", 373.264, 160.745], ["M9", 373.264, 162.745], ["M9", 373.264, 164.745], ["M9", 373.264, 166.745], ["M9", 373.264, 168.745], ["M9", 373.264, 170.745], ["M9", 373.264, 172.745], ["M9", 373.264, 174.745]]
sources.VSS = [["M9", 38.416, 10.745], ["M9", 38.416, 12.745], ["M9", 38.416, 14.745], ["M9", 38.416, 16.745], ["M9", 38.416, 18.745], ["M9", 38.416, 20.745], ["M9", 38.416, 22.745], ["M9", 38.416, 24.745], ["M9", 44.560, 10.745], ["M9", 44.560, 12.745], ["M9", 44.560, 14.745], ["M9", 44.560, 16.745], ["M9", 44.560, 18.745], ["M9", 44.560, 20.745], ["M9", 44.560, 22.745], ["M9", 44.560, 24.745], ["M9", 38.416, 60.745], ["M9", 38.416, 62.745], ["M9", 38.416, 64.745], ["M9", 38.416, 66.745], ["M9", 38.416, 68.745], ["M9", 38.416, 70.745], ["M9", 38.416, 72.745], ["M9", 38.416, 74.745], ["M9", 44.560, 60.745], ["M9", 44.560, 62.745], ["M9", 44.560, 64.745], ["M9", 44.560, 66.745], ["M9", 44.560, 68.745], ["M9", 44.560, 70.745], ["M9", 44.560, 72.745], ["M9", 44.560, 74.745], ["M9", 38.416, 110.745], ["M9", 38.416, 112.745], ["M9", 38.416, 114.745], ["M9", 38.416, 116.745], ["M9", 38.416, 118.745], ["M9", 38.416, 120.745], ["M9", 38.416, 122.745], ["M9", 38.416, 124.745], ["M9", 44.560, 110.745], ["M9", 44.560, 112.745], ["M9", 44.560, 114.745], ["M9", 44.560, 116.745], ["M9", 44.560, 118.745], ["M9", 44.560, 120.745], ["M9", 44.560, 122.745], ["M9", 44.560, 124.745], ["M9", 38.416, 160.745], ["M9", 38.416, 162.745], ["M9", 38.416, 164.745], ["M9", 38.416, 166.745], ["M9", 38.416, 168.745], ["M9", 38.416, 170.745], ["M9", 38.416, 172.745], ["M9", 38.416, 174.745], ["M9", 44.560, 160.745], ["M9", 44.560, 162.745], ["M9", 44.560, 164.745], ["M9", 44.560, 166.745], ["M9", 44.560, 168.745], ["M9", 44.560, 170.745], ["M9", 44.560, 172.745], ["M9", 44.560, 174.745], ["M9", 87.568, 10.745], ["M9", 87.568, 12.745], ["M9", 87.568, 14.745], ["M9", 87.568, 16.745], ["M9", 87.568, 18.745], ["M9", 87.568, 20.745], ["M9", 87.568, 22.745], ["M9", 87.568, 24.745], ["M9", 93.712, 10.745], ["M9", 93.712, 12.745], ["M9", 93.712, 14.745], ["M9", 93.712, 16.745], ["M9", 93.712, 18.745], ["M9", 93.712, 20.745], ["M9", 93.712, 22.745], ["M9", 93.712, 24.745], ["M9", 87.568, 60.745], ["M9", 87.568, 62.745], ["M9", 87.568, 64.745], ["M9", 87.568, 66.745], ["M9", 87.568, 68.745], ["M9", 87.568, 70.745], ["M9", 87.568, 72.745], ["M9", 87.568, 74.745], ["M9", 93.712, 60.745], ["M9", 93.712, 62.745], ["M9", 93.712, 64.745], ["M9", 93.712, 66.745], ["M9", 93.712, 68.745], ["M9", 93.712, 70.745], ["M9", 93.712, 72.745], ["M9", 93.712, 74.745], ["M9", 87.568, 110.745], ["M9", 87.568, 112.745], ["M9", 87.568, 114.745], ["M9", 87.568, 116.745], ["M9", 87.568, 118.745], ["M9", 87.568, 120.745], ["M9", 87.568, 122.745], ["M9", 87.568, 124.745], ["M9", 93.712, 110.745], ["M9", 93.712, 112.745], ["M9", 93.712, 114.745], ["M9", 93.712, 116.745], ["M9", 93.712, 118.745], ["M9", 93.712, 120.745], ["M9", 93.712, 122.745], ["M9", 93.712, 124.745], ["M9", 87.568, 160.745], ["M9", 87.568, 162.745], ["M9", 87.568, 164.745], ["M9", 87.568, 166.745], ["M9", 87.568, 168.745], ["M9", 87.568, 170.745], ["M9", 87.568, 172.745], ["M9", 87.568, 174.745], ["M9", 93.712, 160.745], ["M9", 93.712, 162.745], ["M9", 93.712, 164.745], ["M9", 93.712, 166.745], ["M9", 93.712, 168.745], ["M9", 93.712, 170.745], ["M9", 93.712, 172.745], ["M9", 93.712, 174.745], ["M9", 136.720, 10.745], ["M9", 136.720, 12.745], ["M9", 136.720, 14.745], ["M9", 136.720, 16.745], ["M9", 136.720, 18.745], ["M9", 136.720, 20.745], ["M9", 136.720, 22.745], ["M9", 136.720, 24.745], ["M9", 142.864, 10.745], ["M9", 142.864, 12.745], ["M9", 142.864, 14.745], ["M9", 142.864, 16.745], ["M9", 142.864, 18.745], ["M9", 142.864, 20.745], ["M9", 142.864, 22.745], ["M9", 142.864, 24.745], ["M9", 136.720, 60.745], ["M9", 136.720, 62.745], ["M9", 136.720, 64.745], ["M9", 136.720, 66.745], ["M9", 136.720, 68.745], ["M9", 136.720, 70.745], ["M9", 136.720, 72.745], ["M9", 136.720, 74.745], ["M9", 142.864, 60.745], ["M9", 142.864, 62.745], ["M9", 142.864, 64.745], ["M9", 142.864, 66.745], ["M9", 142.864, 68.745], ["M9", 142.864, 70.745], ["M9", 142.864, 72.745], ["M9", 142.864, 74.745], ["M9", 136.720, 110.745], ["M9", 136.720, 112.745], ["M9", 136.720, 114.745], ["M9", 136.720, 116.745], ["M9", 136.720, 118.745], ["M9", 136.720, 120.745], ["M9", 136.720, 122.745], ["M9", 136.720, 124.745], ["M9", 142.864, 110.745], ["M9", 142.864, 112.745], ["M9", 142.864, 114.745], ["M9", 142.864, 116.745], ["M9", 142.864, 118.745], ["M9", 142.864, 120.745], ["M9", 142.864, 122.745], ["M9", 142.864, 124.745], ["M9", 136.720, 160.745], ["M9", 136.720, 162.745], ["M9", 136.720, 164.745], ["M9", 136.720, 166.745], ["M9", 136.720, 168.745], ["M9", 136.720, 170.745], ["M9", 136.720, 172.745], ["M9", 136.720, 174.745], ["M9", 142.864, 160.745], ["M9", 142.864, 162.745], ["M9", 142.864, 164.745], ["M9", 142.864, 166.745], ["M9", 142.864, 168.745], ["M9", 142.864, 170.745], ["M9", 142.864, 172.745], ["M9", 142.864, 174.745], ["M9", 185.872, 10.745], ["M9", 185.872, 12.745], ["M9", 185.872, 14.745], ["M9", 185.872, 16.745], ["M9", 185.872, 18.745], ["M9", 185.872, 20.745], ["M9", 185.872, 22.745], ["M9", 185.872, 24.745], ["M9", 192.016, 10.745], ["M9", 192.016, 12.745], ["M9", 192.016, 14.745], ["M9", 192.016, 16.745], ["M9", 192.016, 18.745], ["M9", 192.016, 20.745], ["M9", 192.016, 22.745], ["M9", 192.016, 24.745], ["M9", 198.160, 10.745], ["M9", 198.160, 12.745], ["M9", 198.160, 14.745], ["M9", 198.160, 16.745], ["M9", 198.160, 18.745], ["M9", 198.160, 20.745], ["M9", 198.160, 22.745], ["M9", 198.160, 24.745], ["M9", 185.872, 60.745], ["M9", 185.872, 62.745], ["M9", 185.872, 64.745], ["M9", 185.872, 66.745], ["M9", 185.872, 68.745], ["M9", 185.872, 70.745], ["M9", 185.872, 72.745], ["M9", 185.872, 74.745], ["M9", 192.016, 60.745], ["M9", 192.016, 62.745], ["M9", 192.016, 64.745], ["M9", 192.016, 66.745], ["M9", 192.016, 68.745], ["M9", 192.016, 70.745], ["M9", 192.016, 72.745], ["M9", 192.016, 74.745], ["M9", 198.160, 60.745], ["M9", 198.160, 62.745], ["M9", 198.160, 64.745], ["M9", 198.160, 66.745], ["M9", 198.160, 68.745], ["M9", 198.160, 70.745], ["M9", 198.160, 72.745], ["M9", 198.160, 74.745], ["M9", 185.872, 110.745], ["M9", 185.872, 112.745], ["M9", 185.872, 114.745], ["M9", 185.872, 116.745], ["M9", 185.872, 118.745], ["M9", 185.872, 120.745], ["M9", 185.872, 122.745], ["M9", 185.872, 124.745], ["M9", 192.016, 110.745], ["M9", 192.016, 112.745], ["M9", 192.016, 114.745], ["M9", 192.016, 116.745], ["M9", 192.016, 118.745], ["M9", 192.016, 120.745], ["M9", 192.016, 122.745], ["M9", 192.016, 124.745], ["M9", 198.160, 110.745], ["M9", 198.160, 112.745], ["M9", 198.160, 114.745], ["M9", 198.160, 116.745], ["M9", 198.160, 118.745], ["M9", 198.160, 120.745], ["M9", 198.160, 122.745], ["M9", 198.160, 124.745], ["M9", 185.872, 160.745], ["M9", 185.872, 162.745], ["M9", 185.872, 164.745], ["M9", 185.872, 166.745], ["M9", 185.872, 168.745], ["M9", 185.872, 170.745], ["M9", 185.872, 172.745], ["M9", 185.872, 174.745], ["M9", 192.016, 160.745], ["M9", 192.016, 162.745], ["M9", 192.016, 164.745], ["M9", 192.016, 166.745], ["M9", 192.016, 168.745], ["M9", 192.016, 170.745], ["M9", 192.016, 172.745], ["M9", 192.016, 174.745], ["M9", 198.160, 160.745], ["M9", 198.160, 162.745], ["M9", 198.160, 164.745], ["M9", 198.160, 166.745], ["M9", 198.160, 168.745], ["M9", 198.160, 170.745], ["M9", 198.160, 172.745], ["M9", 198.160, 174.745], ["M9", 235.024, 10.745], ["M9", 235.024, 12.745], ["M9", 235.024, 14.745], ["M9", 235.024, 16.745], ["M9", 235.024, 18.745], ["M9", 235.024, 20.745], ["M9", 235.024, 22.745], ["M9", 235.024, 24.745], ["M9", 241.168, 10.745], ["M9", 241.168, 12.745], ["M9", 241.168, 14.745], ["M9", 241.168, 16.745], ["M9", 241.168, 18.745], ["M9", 241.168, 20.745], ["M9", 241.168, 22.745], ["M9", 241.168, 24.745], ["M9", 247.312, 10.745], ["M9", 247.312, 12.745], ["M9", 247.312, 14.745], ["M9", 247.312, 16.745], ["M9", 247.312, 18.745], ["M9", 247.312, 20.745], ["M9", 247.312, 22.745], ["M9", 247.312, 24.745], ["M9", 235.024, 60.745], ["M9", 235.024, 62.745], ["M9", 235.024, 64.745], ["M9", 235.024, 66.745], ["M9", 235.024, 68.745], ["M9", 235.024, 70.745], ["M9", 235.024, 72.745], ["M9", 235.024, 74.745], ["M9", 241.168, 60.745], ["M9", 241.168, 62.745], ["M9", 241.168, 64.745], ["M9", 241.168, 66.745], ["M9", 241.168, 68.745], ["M9", 241.168, 70.745], ["M9", 241.168, 72.745], ["M9", 241.168, 74.745], ["M9", 247.312, 60.745], ["M9", 247.312, 62.745], ["M9", 247.312, 64.745], ["M9", 247.312, 66.745], ["M9", 247.312, 68.745], ["M9", 247.312, 70.745], ["M9", 247.312, 72.745], ["M9", 247.312, 74.745], ["M9", 235.024, 110.745], ["M9", 235.024, 112.745], ["M9", 235.024, 114.745], ["M9", 235.024, 116.745], ["M9", 235.024, 118.745], ["M9", 235.024, 120.745], ["M9", 235.024, 122.745], ["M9", 235.024, 124.745], ["M9", 241.168, 110.745], ["M9", 241.168, 112.745], ["M9", 241.168, 114.745], ["M9", 241.168, 116.745], ["M9", 241.168, 118.745], ["M9", 241.168, 120.745], ["M9", 241.168, 122.745], ["M9", 241.168, 124.745], ["M9", 247.312, 110.745], ["M9", 247.312, 112.745], ["M9", 247.312, 114.745], ["M9", 247.312, 116.745], ["M9", 247.312, 118.745], ["M9", 247.312, 120.745], ["M9", 247.312, 122.745], ["M9", 247.312, 124.745], ["M9", 235.024, 160.745], ["M9", 235.024, 162.745], ["M9", 235.024, 164.745], ["M9", 235.024, 166.745], ["M9", 235.024, 168.745], ["M9", 235.024, 170.745], ["M9", 235.024, 172.745], ["M9", 235.024, 174.745], ["M9", 241.168, 160.745], ["M9", 241.168, 162.745], ["M9", 241.168, 164.745], ["M9", 241.168, 166.745], ["M9", 241.168, 168.745], ["M9", 241.168, 170.745], ["M9", 241.168, 172.745], ["M9", 241.168, 174.745], ["M9", 247.312, 160.745], ["M9", 247.312, 162.745], ["M9", 247.312, 164.745], ["M9", 247.312, 166.745], ["M9", 247.312, 168.745], ["M9", 247.312, 170.745], ["M9", 247.312, 172.745], ["M9", 247.312, 174.745], ["M9", 284.176, 10.745], ["M9", 284.176, 12.745], ["M9", 284.176, 14.745], ["M9", 284.176, 16.745], ["M9", 284.176, 18.745], ["M9", 284.176, 20.745], ["M9", 284.176, 22.745], ["M9", 284.176, 24.745], ["M9", 290.320, 10.745], ["M9", 290.320, 12.745], ["M9", 290.320, 14.745], ["M9", 290.320, 16.745], ["M9", 290.320, 18.745], ["M9", 290.320, 20.745], ["M9", 290.320, 22.745], ["M9", 290.320, 24.745], ["M9", 296.464, 10.745], ["M9", 296.464, 12.745], ["M9", 296.464, 14.745], ["M9", 296.464, 16.745], ["M9", 296.464, 18.745], ["M9", 296.464, 20.745], ["M9", 296.464, 22.745], ["M9", 296.464, 24.745], ["M9", 284.176, 60.745], ["M9", 284.176, 62.745], ["M9", 284.176, 64.745], ["M9", 284.176, 66.745], ["M9", 284.176, 68.745], ["M9", 284.176, 70.745], ["M9", 284.176, 72.745], ["M9", 284.176, 74.745], ["M9", 290.320, 60.745], ["M9", 290.320, 62.745], ["M9", 290.320, 64.745], ["M9", 290.320, 66.745], ["M9", 290.320, 68.745], ["M9", 290.320, 70.745], ["M9", 290.320, 72.745], ["M9", 290.320, 74.745], ["M9", 296.464, 60.745], ["M9", 296.464, 62.745], ["M9", 296.464, 64.745], ["M9", 296.464, 66.745], ["M9", 296.464, 68.745], ["M9", 296.464, 70.745], ["M9", 296.464, 72.745], ["M9", 296.464, 74.745], ["M9", 284.176, 110.745], ["M9", 284.176, 112.745], ["M9", 284.176, 114.745], ["M9", 284.176, 116.745], ["M9", 284.176, 118.745], ["M9", 284.176, 120.745], ["M9", 284.176, 122.745], ["M9", 284.176, 124.745], ["M9", 290.320, 110.745], ["M9", 290.320, 112.745], ["M9", 290.320, 114.745], ["M9", 290.320, 116.745], ["M9", 290.320, 118.745], ["M9", 290.320, 120.745], ["M9", 290.320, 122.745], ["M9", 290.320, 124.745], ["M9", 296.464, 110.745], ["M9", 296.464, 112.745], ["M9", 296.464, 114.745], ["M9", 296.464, 116.745], ["M9", 296.464, 118.745], ["M9", 296.464, 120.745], ["M9", 296.464, 122.745], ["M9", 296.464, 124.745], ["M9", 284.176, 160.745], ["M9", 284.176, 162.745], ["M9", 284.176, 164.745], ["M9", 284.176, 166.745], ["M9", 284.176, 168.745], ["M9", 284.176, 170.745], ["M9", 284.176, 172.745], ["M9", 284.176, 174.745], ["M9", 290.320, 160.745], ["M9", 290.320, 162.745], ["M9", 290.320, 164.745], ["M9", 290.320, 166.745], ["M9", 290.320, 168.745], ["M9", 290.320, 170.745], ["M9", 290.320, 172.745], ["M9", 290.320, 174.745], ["M9", 296.464, 160.745], ["M9", 296.464, 162.745], ["M9", 296.464, 164.745], ["M9", 296.464, 166.745], ["M9", 296.464, 168.745], ["M9", 296.464, 170.745], ["M9", 296.464, 172.745], ["M9", 296.464, 174.745], ["M9", 333.328, 10.745], ["M9", 333.328, 12.745], ["M9", 333.328, 14.745], ["M9", 333.328, 16.745], ["M9", 333.328, 18.745], ["M9", 333.328, 20.745], ["M9", 333.328, 22.745], ["M9", 333.328, 24.745], ["M9", 339.472, 10.745], ["M9", 339.472, 12.745], ["M9", 339.472, 14.745], ["M9", 339.472, 16.745], ["M9", 339.472, 18.745], ["M9", 339.472, 20.745], ["M9", 339.472, 22.745], ["M9", 339.472, 24.745], ["M9", 345.616, 10.745], ["M9", 345.616, 12.745], ["M9", 345.616, 14.745], ["M9", 345.616, 16.745], ["M9", 345.616, 18.745], ["M9", 345.616, 20.745], ["M9", 345.616, 22.745], ["M9", 345.616, 24.745], ["M9", 333.328, 60.745], ["M9", 333.328, 62.745], ["M9", 333.328, 64.745], ["M9", 333.328, 66.745], ["M9", 333.328, 68.745], ["M9", 333.328, 70.745], ["M9", 333.328, 72.745], ["M9", 333.328, 74.745], ["M9", 339.472, 60.745], ["M9", 339.472, 62.745], ["M9", 339.472, 64.745], ["M9", 339.472, 66.745], ["M9", 339.472, 68.745], ["M9", 339.472, 70.745], ["M9", 339.472, 72.745], ["M9", 339.472, 74.745], ["M9", 345.616, 60.745], ["M9", 345.616, 62.745], ["M9", 345.616, 64.745], ["M9", 345.616, 66.745], ["M9", 345.616, 68.745], ["M9", 345.616, 70.745], ["M9", 345.616, 72.745], ["M9", 345.616, 74.745], ["M9", 333.328, 110.745], ["M9", 333.328, 112.745], ["M9", 333.328, 114.745], ["M9", 333.328, 116.745], ["M9", 333.328, 118.745], ["M9", 333.328, 120.745], ["M9", 333.328, 122.745], ["M9", 333.328, 124.745], ["M9", 339.472, 110.745], ["M9", 339.472, 112.745], ["M9", 339.472, 114.745], ["M9", 339.472, 116.745], ["M9", 339.472, 118.745], ["M9", 339.472, 120.745], ["M9", 339.472, 122.745], ["M9", 339.472, 124.745], ["M9", 345.616, 110.745], ["M9", 345.616, 112.745], ["M9", 345.616, 114.745], ["M9", 345.616, 116.745], ["M9", 345.616, 118.745], ["M9", 345.616, 120.745], ["M9", 345.616, 122.745], ["M9", 345.616, 124.745], ["M9", 333.328, 160.745], ["M9", 333.328, 162.745], ["M9", 333.328, 164.745], ["M9", 333.328, 166.745], ["M9", 333.328, 168.745], ["M9", 333.328, 170.745], ["M9", 333.328, 172.745], ["M9", 333.328, 174.745], ["M9", 339.472, 160.745], ["M9", 339.472, 162.745], ["M9", 339.472, 164.745], ["M9", 339.472, 166.745], ["M9", 339.472, 168.745], ["M9", 339.472, 170.745], ["M9", 339.472, 172.745], ["M9", 339.472, 174.745], ["M9", 345.616, 160.745], ["M9", 345.616, 162.745], ["M9", 345.616, 164.745], ["M9", 345.616, 166.745], ["M9", 345.616, 168.745], ["M9", 345.616, 170.745], ["M9", 345.616, 172.745], ["M9", 345.616, 174.745]]

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_top_fast.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_top_fast.sdc"]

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
lef = "$build/tile/views/cpr_tile.lef"
gds = "$build/tile/final.gds"
lib = { slow = "$build/tile/views/cpr_tile_ss.lib", typical = "$build/tile/views/cpr_tile_tt.lib", fast = "$build/tile/views/cpr_tile_ff.lib" }

# the flag's directed runs, beside the released runs of the main bench
[[extra_bench]]
top = "cpr_tb"
files = ["build/eco/slip/source/tb/cpr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=slip_jump", "+test=slip_agree", "+test=slip_disabled", "+test=slip_clear", "+test=slip_read_edge", "+test=slip_clear_edge", "+test=slip_set_clear", "+test=slip_reset", "+test=slip_control"]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, each tile's scan_in then fed from its top segment"

# deliberate bugs in the flag's lines, each planted in the patched RTL and caught by the flag's runs
[[fault]]
name = "slip_compare_bit_2_only"
build = "python3 eco/slip/faults/plant.py eco/slip/faults/compare_bit_2_only.patch"
command = "make eco-slip-runs"
says = "FAIL"

[[fault]]
name = "slip_clear_over_set"
build = "python3 eco/slip/faults/plant.py eco/slip/faults/clear_over_set.patch"
command = "make eco-slip-runs"
says = "FAIL"

[[fault]]
name = "slip_clear_any_write"
build = "python3 eco/slip/faults/plant.py eco/slip/faults/clear_any_write.patch"
command = "make eco-slip-runs"
says = "FAIL"

[[fault]]
name = "slip_flag_not_reset"
build = "python3 eco/slip/faults/plant.py eco/slip/faults/flag_not_reset.patch"
command = "make eco-slip-runs"
says = "FAIL"

[[fault]]
name = "slip_check_not_reset"
build = "python3 eco/slip/faults/plant.py eco/slip/faults/check_not_reset.patch"
command = "make eco-slip-runs"
says = "FAIL"
