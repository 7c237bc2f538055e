include = "signoff/cpr_top_sp.limits.toml"
name = "cpr_top_sp"
design = "designs/cpr_top_sp.json"

# release 4.0: release 2.1's block with its delay line on pairs of single-port SRAMs, on a wider spine
[files]
synth = "build/sp/synth.v"
def = "build/sp/final.def"
gds = "build/sp/final.gds"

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
sources.VDD = [["M9", 4.624, 10.745], ["M9", 4.624, 12.745], ["M9", 4.624, 14.745], ["M9", 4.624, 16.745], ["M9", 4.624, 18.745], ["M9", 4.624, 20.745], ["M9", 4.624, 22.745], ["M9", 4.624, 24.745], ["M9", 10.768, 10.745], ["M9", 10.768, 12.745], ["M9", 10.768, 14.745], ["M9", 10.768, 16.745], ["M9", 10.768, 18.745], ["M9", 10.768, 20.745], ["M9", 10.768, 22.745], ["M9", 10.768, 24.745], ["M9", 16.912, 10.745], ["M9", 16.912, 12.745], ["M9", 16.912, 14.745], ["M9", 16.912, 16.745], ["M9", 16.912, 18.745], ["M9", 16.912, 20.745], ["M9", 16.912, 22.745], ["M9", 16.912, 24.745], ["M9", 4.624, 60.745], ["M9", 4.624, 62.745], ["M9", 4.624, 64.745], ["M9", 4.624, 66.745], ["M9", 4.624, 68.745], ["M9", 4.624, 70.745], ["M9", 4.624, 72.745], ["M9", 4.624, 74.745], ["M9", 10.768, 60.745], ["M9", 10.768, 62.745], ["M9", 10.768, 64.745], ["M9", 10.768, 66.745], ["M9", 10.768, 68.745], ["M9", 10.768, 70.745], ["M9", 10.768, 72.745], ["M9", 10.768, 74.745], ["M9", 16.912, 60.745], ["M9", 16.912, 62.745], ["M9", 16.912, 64.745], ["M9", 16.912, 66.745], ["M9", 16.912, 68.745], ["M9", 16.912, 70.745], ["M9", 16.912, 72.745], ["M9", 16.912, 74.745], ["M9", 4.624, 110.745], ["M9", 4.624, 112.745], ["M9", 4.624, 114.745], ["M9", 4.624, 116.745], ["M9", 4.624, 118.745], ["M9", 4.624, 120.745], ["M9", 4.624, 122.745], ["M9", 4.624, 124.745], ["M9", 10.768, 110.745], ["M9", 10.768, 112.745], ["M9", 10.768, 114.745], ["M9", 10.768, 116.745], ["M9", 10.768, 118.745], ["M9", 10.768, 120.745], ["M9", 10.768, 122.745], ["M9", 10.768, 124.745], ["M9", 16.912, 110.745], ["M9", 16.912, 112.745], ["M9", 16.912, 114.745], ["M9", 16.912, 116.745], ["M9", 16.912, 118.745], ["M9", 16.912, 120.745], ["M9", 16.912, 122.745], ["M9", 16.912, 124.745], ["M9", 4.624, 160.745], ["M9", 4.624, 162.745], ["M9", 4.624, 164.745], ["M9", 4.624, 166.745], ["M9", 4.624, 168.745], ["M9", 4.624, 170.745], ["M9", 4.624, 172.745], ["M9", 4.624, 174.745], ["M9", 10.768, 160.745], ["M9", 10.768, 162.745], ["M9", 10.768, 164.745], ["M9", 10.768, 166.745], ["M9", 10.768, 168.745], ["M9", 10.768, 170.745], ["M9", 10.768, 172.745], ["M9", 10.768, 174.745], ["M9", 16.912, 160.745], ["M9", 16.912, 162.745], ["M9", 16.912, 164.745], ["M9", 16.912, 166.745], ["M9", 16.912, 168.745], ["M9", 16.912, 170.745], ["M9", 16.912, 172.745], ["M9", 16.912, 174.745], ["M9", 53.776, 10.745], ["M9", 53.776, 12.745], ["M9", 53.776, 14.745], ["M9", 53.776, 16.745], ["M9", 53.776, 18.745], ["M9", 53.776, 20.745], ["M9", 53.776, 22.745], ["M9", 53.776, 24.745], ["M9", 59.920, 10.745], ["M9", 59.920, 12.745], ["M9", 59.920, 14.745], ["M9", 59.920, 16.745], ["M9", 59.920, 18.745], ["M9", 59.920, 20.745], ["M9", 59.920, 22.745], ["M9", 59.920, 24.745], ["M9", 66.064, 10.745], ["M9", 66.064, 12.745], ["M9", 66.064, 14.745], ["M9", 66.064, 16.745], ["M9", 66.064, 18.745], ["M9", 66.064, 20.745], ["M9", 66.064, 22.745], ["M9", 66.064, 24.745], ["M9", 53.776, 60.745], ["M9", 53.776, 62.745], ["M9", 53.776, 64.745], ["M9", 53.776, 66.745], ["M9", 53.776, 68.745], ["M9", 53.776, 70.745], ["M9", 53.776, 72.745], ["M9", 53.776, 74.745], ["M9", 59.920, 60.745], ["M9", 59.920, 62.745], ["M9", 59.920, 64.745], ["M9", 59.920, 66.745], ["M9", 59.920, 68.745], ["M9", 59.920, 70.745], ["M9", 59.920, 72.745], ["M9", 59.920, 74.745], ["M9", 66.064, 60.745], ["M9", 66.064, 62.745], ["M9", 66.064, 64.745], ["M9", 66.064, 66.745], ["M9", 66.064, 68.745], ["M9", 66.064, 70.745], ["M9", 66.064, 72.745], ["M9", 66.064, 74.745], ["M9", 53.776, 110.745], ["M9", 53.776, 112.745], ["M9", 53.776, 114.745], ["M9", 53.776, 116.745], ["M9", 53.776, 118.745], ["M9", 53.776, 120.745], ["M9", 53.776, 122.745], ["M9", 53.776, 124.745], ["M9", 59.920, 110.745], ["M9", 59.920, 112.745], ["M9", 59.920, 114.745], ["M9", 59.920, 116.745], ["M9", 59.920, 118.745], ["M9", 59.920, 120.745], ["M9", 59.920, 122.745], ["M9", 59.920, 124.745], ["M9", 66.064, 110.745], ["M9", 66.064, 112.745], ["M9", 66.064, 114.745], ["M9", 66.064, 116.745], ["M9", 66.064, 118.745], ["M9", 66.064, 120.745], ["M9", 66.064, 122.745], ["M9", 66.064, 124.745], ["M9", 53.776, 160.745], ["M9", 53.776, 162.745], ["M9", 53.776, 164.745], ["M9", 53.776, 166.745], ["M9", 53.776, 168.745], ["M9", 53.776, 170.745], ["M9", 53.776, 172.745], ["M9", 53.776, 174.745], ["M9", 59.920, 160.745], ["M9", 59.920, 162.745], ["M9", 59.920, 164.745], ["M9", 59.920, 166.745], ["M9", 59.920, 168.745], ["M9", 59.920, 170.745], ["M9", 59.920, 172.745], ["M9", 59.920, 174.745], ["M9", 66.064, 160.745], ["M9", 66.064, 162.745], ["M9", 66.064, 164.745], ["M9", 66.064, 166.745], ["M9", 66.064, 168.745], ["M9", 66.064, 170.745], ["M9", 66.064, 172.745], ["M9", 66.064, 174.745], ["M9", 109.072, 10.745], ["M9", 109.072, 12.745], ["M9", 109.072, 14.745], ["M9", 109.072, 16.745], ["M9", 109.072, 18.745], ["M9", 109.072, 20.745], ["M9", 109.072, 22.745], ["M9", 109.072, 24.745], ["M9", 115.216, 10.745], ["M9", 115.216, 12.745], ["M9", 115.216, 14.745], ["M9", 115.216, 16.745], ["M9", 115.216, 18.745], ["M9", 115.216, 20.745], ["M9", 115.216, 22.745], ["M9", 115.216, 24.745], ["M9", 109.072, 60.745], ["M9", 109.072, 62.745], ["M9", 109.072, 64.745], ["M9", 109.072, 66.745], ["M9", 109.072, 68.745], ["M9", 109.072, 70.745], ["M9", 109.072, 72.745], ["M9", 109.072, 74.745], ["M9", 115.216, 60.745], ["M9", 115.216, 62.745], ["M9", 115.216, 64.745], ["M9", 115.216, 66.745], ["M9", 115.216, 68.745], ["M9", 115.216, 70.745], ["M9", 115.216, 72.745], ["M9", 115.216, 74.745], ["M9", 109.072, 110.745], ["M9", 109.072, 112.745], ["M9", 109.072, 114.745], ["M9", 109.072, 116.745], ["M9", 109.072, 118.745], ["M9", 109.072, 120.745], ["M9", 109.072, 122.745], ["M9", 109.072, 124.745], ["M9", 115.216, 110.745], ["M9", 115.216, 112.745], ["M9", 115.216, 114.745], ["M9", 115.216, 116.745], ["M9", 115.216, 118.745], ["M9", 115.216, 120.745], ["M9", 115.216, 122.745], ["M9", 115.216, 124.745], ["M9", 109.072, 160.745], ["M9", 109.072, 162.745], ["M9", 109.072, 164.745], ["M9", 109.072, 166.745], ["M9", 109.072, 168.745], ["M9", 109.072, 170.745], ["M9", 109.072, 172.745], ["M9", 109.072, 174.745], ["M9", 115.216, 160.745], ["M9", 115.216, 162.745], ["M9", 115.216, 164.745], ["M9", 115.216, 166.745], ["M9", 115.216, 168.745], ["M9", 115.216, 170.745], ["M9", 115.216, 172.745], ["M9", 115.216, 174.745], ["M9", 158.224, 10.745], ["M9", 158.224, 12.745], ["M9", 158.224, 14.745], ["M9", 158.224, 16.745], ["M9", 158.224, 18.745], ["M9", 158.224, 20.745], ["M9", 158.224, 22.745], ["M9", 158.224, 24.745], ["M9", 164.368, 10.745], ["M9", 164.368, 12.745], ["M9", 164.368, 14.745], ["M9", 164.368, 16.745], ["M9", 164.368, 18.745], ["M9", 164.368, 20.745], ["M9", 164.368, 22.745], ["M9", 164.368, 24.745], ["M9", 158.224, 60.745], ["M9", 158.224, 62.745], ["M9", 158.224, 64.745], ["M9", 158.224, 66.745], ["M9", 158.224, 68.745], ["M9", 158.224, 70.745], ["M9", 158.224, 72.745], ["M9", 158.224, 74.745], ["M9", 164.368, 60.745], ["M9", 164.368, 62.745], ["M9", 164.368, 64.745], ["M9", 164.368, 66.745], ["M9", 164.368, 68.745], ["M9", 164.368, 70.745], ["M9", 164.368, 72.745], ["M9", 164.368, 74.745], ["M9", 158.224, 110.745], ["M9", 158.224, 112.745], ["M9", 158.224, 114.745], ["M9", 158.224, 116.745], ["M9", 158.224, 118.745], ["M9", 158.224, 120.745], ["M9", 158.224, 122.745], ["M9", 158.224, 124.745], ["M9", 164.368, 110.745], ["M9", 164.368, 112.745], ["M9", 164.368, 114.745], ["M9", 164.368, 116.745], ["M9", 164.368, 118.745], ["M9", 164.368, 120.745], ["M9", 164.368, 122.745], ["M9", 164.368, 124.745], ["M9", 158.224, 160.745], ["M9", 158.224, 162.745], ["M9", 158.224, 164.745], ["M9", 158.224, 166.745], ["M9", 158.224, 168.745], ["M9", 158.224, 170.745], ["M9", 158.224, 172.745], ["M9", 158.224, 174.745], ["M9", 164.368, 160.745], ["M9", 164.368, 162.745], ["M9", 164.368, 164.745], ["M9", 164.368, 166.745], ["M9", 164.368, 168.745], ["M9", 164.368, 170.745], ["M9", 164.368, 172.745], ["M9", 164.368, 174.745], ["M9", 207.376, 10.745], ["M9", 207.376, 12.745], ["M9", 207.376, 14.745], ["M9", 207.376, 16.745], ["M9", 207.376, 18.745], ["M9", 207.376, 20.745], ["M9", 207.376, 22.745], ["M9", 207.376, 24.745], ["M9", 213.520, 10.745], ["M9", 213.520, 12.745], ["M9", 213.520, 14.745], ["M9", 213.520, 16.745], ["M9", 213.520, 18.745], ["M9", 213.520, 20.745], ["M9", 213.520, 22.745], ["M9", 213.520, 24.745], ["M9", 207.376, 60.745], ["M9", 207.376, 62.745], ["M9", 207.376, 64.745], ["M9", 207.376, 66.745], ["M9", 207.376, 68.745], ["M9", 207.376, 70.745], ["M9", 207.376, 72.745], ["M9", 207.376, 74.745], ["M9", 213.520, 60.745], ["M9", 213.520, 62.745], ["M9", 213.520, 64.745], ["M9", 213.520, 66.745], ["M9", 213.520, 68.745], ["M9", 213.520, 70.745], ["M9", 213.520, 72.745], ["M9", 213.520, 74.745], ["M9", 207.376, 110.745], ["M9", 207.376, 112.745], ["M9", 207.376, 114.745], ["M9", 207.376, 116.745], ["M9", 207.376, 118.745], ["M9", 207.376, 120.745], ["M9", 207.376, 122.745], ["M9", 207.376, 124.745], ["M9", 213.520, 110.745], ["M9", 213.520, 112.745], ["M9", 213.520, 114.745], ["M9", 213.520, 116.745], ["M9", 213.520, 118.745], ["M9", 213.520, 120.745], ["M9", 213.520, 122.745], ["M9", 213.520, 124.745], ["M9", 207.376, 160.745], ["M9", 207.376, 162.745], ["M9", 207.376, 164.745], ["M9", 207.376, 166.745], ["M9", 207.376, 168.745], ["M9", 207.376, 170.745], ["M9", 207.376, 172.745], ["M9", 207.376, 174.745], ["M9", 213.520, 160.745], ["M9", 213.520, 162.745], ["M9", 213.520, 164.745], ["M9", 213.520, 166.745], ["M9", 213.520, 168.745], ["M9", 213.520, 170.745], ["M9", 213.520, 172.745], ["M9", 213.520, 174.745], ["M9", 256.528, 10.745], ["M9", 256.528, 12.745], ["M9", 256.528, 14.745], ["M9", 256.528, 16.745], ["M9", 256.528, 18.745], ["M9", 256.528, 20.745], ["M9", 256.528, 22.745], ["M9", 256.528, 24.745], ["M9", 262.672, 10.745], ["M9", 262.672, 12.745], ["M9", 262.672, 14.745], ["M9", 262.672, 16.745], ["M9", 262.672, 18.745], ["M9", 262.672, 20.745], ["M9", 262.672, 22.745], ["M9", 262.672, 24.745], ["M9", 268.816, 10.745], ["M9", 268.816, 12.745], ["M9", 268.816, 14.745], ["M9", 268.816, 16.745], ["M9", 268.816, 18.745], ["M9", 268.816, 20.745], ["M9", 268.816, 22.745], ["M9", 268.816, 24.745], ["M9", 256.528, 60.745], ["M9", 256.528, 62.745], ["M9", 256.528, 64.745], ["M9", 256.528, 66.745], ["M9", 256.528, 68.745], ["M9", 256.528, 70.745], ["M9", 256.528, 72.745], ["M9", 256.528, 74.745], ["M9", 262.672, 60.745], ["M9", 262.672, 62.745], ["M9", 262.672, 64.745], ["M9", 262.672, 66.745], ["M9", 262.672, 68.745], ["M9", 262.672, 70.745], ["M9", 262.672, 72.745], ["M9", 262.672, 74.745], ["M9", 268.816, 60.745], ["M9", 268.816, 62.745], ["M9", 268.816, 64.745], ["M9", 268.816, 66.745], ["M9", 268.816, 68.745], ["M9", 268.816, 70.745], ["M9", 268.816, 72.745], ["M9", 268.816, 74.745], ["M9", 256.528, 110.745], ["M9", 256.528, 112.745], ["M9", 256.528, 114.745], ["M9", 256.528, 116.745], ["M9", 256.528, 118.745], ["M9", 256.528, 120.745], ["M9", 256.528, 122.745], ["M9", 256.528, 124.745], ["M9", 262.672, 110.745], ["M9", 262.672, 112.745], ["M9", 262.672, 114.745], ["M9", 262.672, 116.745], ["M9", 262.672, 118.745], ["M9", 262.672, 120.745], ["M9", 262.672, 122.745], ["M9", 262.672, 124.745], ["M9", 268.816, 110.745], ["M9", 268.816, 112.745], ["M9", 268.816, 114.745], ["M9", 268.816, 116.745], ["M9", 268.816, 118.745], ["M9", 268.816, 120.745], ["M9", 268.816, 122.745], ["M9", 268.816, 124.745], ["M9", 256.528, 160.745], ["M9", 256.528, 162.745], ["M9", 256.528, 164.745], ["M9", 256.528, 166.745], ["M9", 256.528, 168.745], ["M9", 256.528, 170.745], ["M9", 256.528, 172.745], ["M9", 256.528, 174.745], ["M9", 262.672, 160.745], ["M9", 262.672, 162.745], ["M9", 262.672, 164.745], ["M9", 262.672, 166.745], ["M9", 262.672, 168.745], ["M9", 262.672, 170.745], ["M9", 262.672, 172.745], ["M9", 262.672, 174.745], ["M9", 268.816, 160.745], ["M9", 268.816, 162.745], ["M9", 268.816, 164.745], ["M9", 268.816, 166.745], ["M9", 268.816, 168.745], ["M9", 268.816, 170.745], ["M9", 268.816, 172.745], ["M9", 268.816, 174.745], ["M9", 305.680, 10.745], ["M9", 305.680, 12.745], ["M9", 305.680, 14.745], ["M9", 305.680, 16.745], ["M9", 305.680, 18.745], ["M9", 305.680, 20.745], ["M9", 305.680, 22.745], ["M9", 305.680, 24.745], ["M9", 311.824, 10.745], ["M9", 311.824, 12.745], ["M9", 311.824, 14.745], ["M9", 311.824, 16.745], ["M9", 311.824, 18.745], ["M9", 311.824, 20.745], ["M9", 311.824, 22.745], ["M9", 311.824, 24.745], ["M9", 317.968, 10.745], ["M9", 317.968, 12.745], ["M9", 317.968, 14.745], ["M9", 317.968, 16.745], ["M9", 317.968, 18.745], ["M9", 317.968, 20.745], ["M9", 317.968, 22.745], ["M9", 317.968, 24.745], ["M9", 305.680, 60.745], ["M9", 305.680, 62.745], ["M9", 305.680, 64.745], ["M9", 305.680, 66.745], ["M9", 305.680, 68.745], ["M9", 305.680, 70.745], ["M9", 305.680, 72.745], ["M9", 305.680, 74.745], ["M9", 311.824, 60.745], ["M9", 311.824, 62.745], ["M9", 311.824, 64.745], ["M9", 311.824, 66.745], ["M9", 311.824, 68.745], ["M9", 311.824, 70.745], ["M9", 311.824, 72.745], ["M9", 311.824, 74.745], ["M9", 317.968, 60.745], ["M9", 317.968, 62.745], ["M9", 317.968, 64.745], ["M9", 317.968, 66.745], ["M9", 317.968, 68.745], ["M9", 317.968, 70.745], ["M9", 317.968, 72.745], ["M9", 317.968, 74.745], ["M9", 305.680, 110.745], ["M9", 305.680, 112.745], ["M9", 305.680, 114.745], ["M9", 305.680, 116.745], ["M9", 305.680, 118.745], ["M9", 305.680, 120.745], ["M9", 305.680, 122.745], ["M9", 305.680, 124.745], ["M9", 311.824, 110.745], ["M9", 311.824, 112.745], ["M9", 311.824, 114.745], ["M9", 311.824, 116.745], ["M9", 311.824, 118.745], ["M9", 311.824, 120.745], ["M9", 311.824, 122.745], ["M9", 311.824, 124.745], ["M9", 317.968, 110.745], ["M9", 317.968, 112.745], ["M9", 317.968, 114.745], ["M9", 317.968, 116.745], ["M9", 317.968, 118.745], ["M9", 317.968, 120.745], ["M9", 317.968, 122.745], ["M9", 317.968, 124.745], ["M9", 305.680, 160.745], ["M9", 305.680, 162.745], ["M9", 305.680, 164.745], ["M9", 305.680, 166.745], ["M9", 305.680, 168.745], ["M9", 305.680, 170.745], ["M9", 305.680, 172.745], ["M9", 305.680, 174.745], ["M9", 311.824, 160.745], ["M9", 311.824, 162.745], ["M9", 311.824, 164.745], ["M9", 311.824, 166.745], ["M9", 311.824, 168.745], ["M9", 311.824, 170.745], ["M9", 311.824, 172.745], ["M9", 311.824, 174.745], ["M9", 317.968, 160.745], ["M9", 317.968, 162.745], ["M9", 317.968, 164.745], ["M9", 317.968, 166.745], ["M9", 317.968, 168.745], ["M9", 317.968, 170.745], ["M9", 317.968, 172.745], ["M9", 317.968, 174.745], ["M9", 354.832, 10.745], ["M9", 354.832, 12.745], ["M9", 354.832, 14.745], ["M9", 354.832, 16.745], ["M9", 354.832, 18.745], ["M9", 354.832, 20.745], ["M9", 354.832, 22.745], ["M9", 354.832, 24.745], ["M9", 360.976, 10.745], ["M9", 360.976, 12.745], ["M9", 360.976, 14.745], ["M9", 360.976, 16.745], ["M9", 360.976, 18.745], ["M9", 360.976, 20.745], ["M9", 360.976, 22.745], ["M9", 360.976, 24.745], ["M9", 367.120, 10.745], ["M9", 367.120, 12.745], ["M9", 367.120, 14.745], ["M9", 367.120, 16.745], ["M9", 367.120, 18.745], ["M9", 367.120, 20.745], ["M9", 367.120, 22.745], ["M9", 367.120, 24.745], ["M9", 354.832, 60.745], ["M9", 354.832, 62.745], ["M9", 354.832, 64.745], ["M9", 354.832, 66.745], ["M9", 354.832, 68.745], ["M9", 354.832, 70.745], ["M9", 354.832, 72.745], ["M9", 354.832, 74.745], ["M9", 360.976, 60.745], ["M9", 360.976, 62.745], ["M9", 360.976, 64.745], ["M9", 360.976, 66.745], ["M9", 360.976, 68.745], ["M9", 360.976, 70.745], ["M9", 360.976, 72.745], ["M9", 360.976, 74.745], ["M9", 367.120, 60.745], ["M9", 367.120, 62.745], ["M9", 367.120, 64.745], ["M9", 367.120, 66.745], ["M9", 367.120, 68.745], ["M9", 367.120, 70.745], ["M9", 367.120, 72.745], ["M9", 367.120, 74.745], ["M9", 354.832, 110.745], ["M9", 354.832, 112.745], ["M9", 354.832, 114.745], ["M9", 354.832, 116.745], ["M9", 354.832, 118.745], ["M9", 354.832, 120.745], ["M9", 354.832, 122.745], ["M9", 354.832, 124.745], ["M9", 360.976, 110.745], ["M9", 360.976, 112.745], ["M9", 360.976, 114.745], ["M9", 360.976, 116.745], ["M9", 360.976, 118.745], ["M9", 360.976, 120.745], ["M9", 360.976, 122.745], ["M9", 360.976, 124.745], ["M9", 367.120, 110.745], ["M9", 367.120, 112.745], ["M9", 367.120, 114.745], ["M9", 367.120, 116.745], ["M9", 367.120, 118.745], ["M9", 367.120, 120.745], ["M9", 367.120, 122.745], ["M9", 367.120, 124.745], ["M9", 354.832, 160.745], ["M9", 354.832, 162.745], ["M9", 354.832, 164.745], ["M9", 354.832, 166.745], ["M9", 354.832, 168.745], ["M9", 354.832, 170.745], ["M9", 354.832, 172.745], ["M9", 354.832, 174.745], ["M9", 360.976, 160.745], ["M9", 360.976, 162.745], ["M9", 360.976, 164.745], ["M9", 360.976, 166.745], ["M9", 360.976, 168.745], ["M9", 360.976, 170.745], ["M9", 360.976, 172.745], ["M9", 360.976, 174.745], ["M9", 367.120, 160.745], ["M9", 367.120, 162.745], ["M9", 367.120, 164.745], ["M9", 367.120, 166.745], ["M9", 367.120, 168.745], ["M9", 367.120, 170.745], ["M9", 367.120, 172.745], ["M9", 367.120, 174.745]]
sources.VSS = [["M9", 32.272, 10.745], ["M9", 32.272, 12.745], ["M9", 32.272, 14.745], ["M9", 32.272, 16.745], ["M9", 32.272, 18.745], ["M9", 32.272, 20.745], ["M9", 32.272, 22.745], ["M9", 32.272, 24.745], ["M9", 38.416, 10.745], ["M9", 38.416, 12.745], ["M9", 38.416, 14.745], ["M9", 38.416, 16.745], ["M9", 38.416, 18.745], ["M9", 38.416, 20.745], ["M9", 38.416, 22.745], ["M9", 38.416, 24.745], ["M9", 32.272, 60.745], ["M9", 32.272, 62.745], ["M9", 32.272, 64.745], ["M9", 32.272, 66.745], ["M9", 32.272, 68.745], ["M9", 32.272, 70.745], ["M9", 32.272, 72.745], ["M9", 32.272, 74.745], ["M9", 38.416, 60.745], ["M9", 38.416, 62.745], ["M9", 38.416, 64.745], ["M9", 38.416, 66.745], ["M9", 38.416, 68.745], ["M9", 38.416, 70.745], ["M9", 38.416, 72.745], ["M9", 38.416, 74.745], ["M9", 32.272, 110.745], ["M9", 32.272, 112.745], ["M9", 32.272, 114.745], ["M9", 32.272, 116.745], ["M9", 32.272, 118.745], ["M9", 32.272, 120.745], ["M9", 32.272, 122.745], ["M9", 32.272, 124.745], ["M9", 38.416, 110.745], ["M9", 38.416, 112.745], ["M9", 38.416, 114.745], ["M9", 38.416, 116.745], ["M9", 38.416, 118.745], ["M9", 38.416, 120.745], ["M9", 38.416, 122.745], ["M9", 38.416, 124.745], ["M9", 32.272, 160.745], ["M9", 32.272, 162.745], ["M9", 32.272, 164.745], ["M9", 32.272, 166.745], ["M9", 32.272, 168.745], ["M9", 32.272, 170.745], ["M9", 32.272, 172.745], ["M9", 32.272, 174.745], ["M9", 38.416, 160.745], ["M9", 38.416, 162.745], ["M9", 38.416, 164.745], ["M9", 38.416, 166.745], ["M9", 38.416, 168.745], ["M9", 38.416, 170.745], ["M9", 38.416, 172.745], ["M9", 38.416, 174.745], ["M9", 81.424, 10.745], ["M9", 81.424, 12.745], ["M9", 81.424, 14.745], ["M9", 81.424, 16.745], ["M9", 81.424, 18.745], ["M9", 81.424, 20.745], ["M9", 81.424, 22.745], ["M9", 81.424, 24.745], ["M9", 87.568, 10.745], ["M9", 87.568, 12.745], ["M9", 87.568, 14.745], ["M9", 87.568, 16.745], ["M9", 87.568, 18.745], ["M9", 87.568, 20.745], ["M9", 87.568, 22.745], ["M9", 87.568, 24.745], ["M9", 93.712, 10.745], ["M9", 93.712, 12.745], ["M9", 93.712, 14.745], ["M9", 93.712, 16.745], ["M9", 93.712, 18.745], ["M9", 93.712, 20.745], ["M9", 93.712, 22.745], ["M9", 93.712, 24.745], ["M9", 81.424, 60.745], ["M9", 81.424, 62.745], ["M9", 81.424, 64.745], ["M9", 81.424, 66.745], ["M9", 81.424, 68.745], ["M9", 81.424, 70.745], ["M9", 81.424, 72.745], ["M9", 81.424, 74.745], ["M9", 87.568, 60.745], ["M9", 87.568, 62.745], ["M9", 87.568, 64.745], ["M9", 87.568, 66.745], ["M9", 87.568, 68.745], ["M9", 87.568, 70.745], ["M9", 87.568, 72.745], ["M9", 87.568, 74.745], ["M9", 93.712, 60.745], ["M9", 93.712, 62.745], ["M9", 93.712, 64.745], ["M9", 93.712, 66.745], ["M9", 93.712, 68.745], ["M9", 93.712, 70.745], ["M9", 93.712, 72.745], ["M9", 93.712, 74.745], ["M9", 81.424, 110.745], ["M9", 81.424, 112.745], ["M9", 81.424, 114.745], ["M9", 81.424, 116.745], ["M9", 81.424, 118.745], ["M9", 81.424, 120.745], ["M9", 81.424, 122.745], ["M9", 81.424, 124.745], ["M9", 87.568, 110.745], ["M9", 87.568, 112.745], ["M9", 87.568, 114.745], ["M9", 87.568, 116.745], ["M9", 87.568, 118.745], ["M9", 87.568, 120.745], ["M9", 87.568, 122.745], ["M9", 87.568, 124.745], ["M9", 93.712, 110.745], ["M9", 93.712, 112.745], ["M9", 93.712, 114.745], ["M9", 93.712, 116.745], ["M9", 93.712, 118.745], ["M9", 93.712, 120.745], ["M9", 93.712, 122.745], ["M9", 93.712, 124.745], ["M9", 81.424, 160.745], ["M9", 81.424, 162.745], ["M9", 81.424, 164.745], ["M9", 81.424, 166.745], ["M9", 81.424, 168.745], ["M9", 81.424, 170.745], ["M9", 81.424, 172.745], ["M9", 81.424, 174.745], ["M9", 87.568, 160.745], ["M9", 87.568, 162.745], ["M9", 87.568, 164.745], ["M9", 87.568, 166.745], ["M9", 87.568, 168.745], ["M9", 87.568, 170.745], ["M9", 87.568, 172.745], ["M9", 87.568, 174.745], ["M9", 93.712, 160.745], ["M9", 93.712, 162.745], ["M9", 93.712, 164.745], ["M9", 93.712, 166.745], ["M9", 93.712, 168.745], ["M9", 93.712, 170.745], ["M9", 93.712, 172.745], ["M9", 93.712, 174.745], ["M9", 130.576, 10.745], ["M9", 130.576, 12.745], ["M9", 130.576, 14.745], ["M9", 130.576, 16.745], ["M9", 130.576, 18.745], ["M9", 130.576, 20.745], ["M9", 130.576, 22.745], ["M9", 130.576, 24.745], ["M9", 136.720, 10.745], ["M9", 136.720, 12.745], ["M9", 136.720, 14.745], ["M9", 136.720, 16.745], ["M9", 136.720, 18.745], ["M9", 136.720, 20.745], ["M9", 136.720, 22.745], ["M9", 136.720, 24.745], ["M9", 142.864, 10.745], ["M9", 142.864, 12.745], ["M9", 142.864, 14.745], ["M9", 142.864, 16.745], ["M9", 142.864, 18.745], ["M9", 142.864, 20.745], ["M9", 142.864, 22.745], ["M9", 142.864, 24.745], ["M9", 130.576, 60.745], ["M9", 130.576, 62.745], ["M9", 130.576, 64.745], ["M9", 130.576, 66.745], ["M9", 130.576, 68.745], ["M9", 130.576, 70.745], ["M9", 130.576, 72.745], ["M9", 130.576, 74.745], ["M9", 136.720, 60.745], ["M9", 136.720, 62.745], ["M9", 136.720, 64.745], ["M9", 136.720, 66.745], ["M9", 136.720, 68.745], ["M9", 136.720, 70.745], ["M9", 136.720, 72.745], ["M9", 136.720, 74.745], ["M9", 142.864, 60.745], ["M9", 142.864, 62.745], ["M9", 142.864, 64.745], ["M9", 142.864, 66.745], ["M9", 142.864, 68.745], ["M9", 142.864, 70.745], ["M9", 142.864, 72.745], ["M9", 142.864, 74.745], ["M9", 130.576, 110.745], ["M9", 130.576, 112.745], ["M9", 130.576, 114.745], ["M9", 130.576, 116.745], ["M9", 130.576, 118.745], ["M9", 130.576, 120.745], ["M9", 130.576, 122.745], ["M9", 130.576, 124.745], ["M9", 136.720, 110.745], ["M9", 136.720, 112.745], ["M9", 136.720, 114.745], ["M9", 136.720, 116.745], ["M9", 136.720, 118.745], ["M9", 136.720, 120.745], ["M9", 136.720, 122.745], ["M9", 136.720, 124.745], ["M9", 142.864, 110.745], ["M9", 142.864, 112.745], ["M9", 142.864, 114.745], ["M9", 142.864, 116.745], ["M9", 142.864, 118.745], ["M9", 142.864, 120.745], ["M9", 142.864, 122.745], ["M9", 142.864, 124.745], ["M9", 130.576, 160.745], ["M9", 130.576, 162.745], ["M9", 130.576, 164.745], ["M9", 130.576, 166.745], ["M9", 130.576, 168.745], ["M9", 130.576, 170.745], ["M9", 130.576, 172.745], ["M9", 130.576, 174.745], ["M9", 136.720, 160.745], ["M9", 136.720, 162.745], ["M9", 136.720, 164.745], ["M9", 136.720, 166.745], ["M9", 136.720, 168.745], ["M9", 136.720, 170.745], ["M9", 136.720, 172.745], ["M9", 136.720, 174.745], ["M9", 142.864, 160.745], ["M9", 142.864, 162.745], ["M9", 142.864, 164.745], ["M9", 142.864, 166.745], ["M9", 142.864, 168.745], ["M9", 142.864, 170.745], ["M9", 142.864, 172.745], ["M9", 142.864, 174.745], ["M9", 179.728, 10.745], ["M9", 179.728, 12.745], ["M9", 179.728, 14.745], ["M9", 179.728, 16.745], ["M9", 179.728, 18.745], ["M9", 179.728, 20.745], ["M9", 179.728, 22.745], ["M9", 179.728, 24.745], ["M9", 185.872, 10.745], ["M9", 185.872, 12.745], ["M9", 185.872, 14.745], ["M9", 185.872, 16.745], ["M9", 185.872, 18.745], ["M9", 185.872, 20.745], ["M9", 185.872, 22.745], ["M9", 185.872, 24.745], ["M9", 192.016, 10.745], ["M9", 192.016, 12.745], ["M9", 192.016, 14.745], ["M9", 192.016, 16.745], ["M9", 192.016, 18.745], ["M9", 192.016, 20.745], ["M9", 192.016, 22.745], ["M9", 192.016, 24.745], ["M9", 179.728, 60.745], ["M9", 179.728, 62.745], ["M9", 179.728, 64.745], ["M9", 179.728, 66.745], ["M9", 179.728, 68.745], ["M9", 179.728, 70.745], ["M9", 179.728, 72.745], ["M9", 179.728, 74.745], ["M9", 185.872, 60.745], ["M9", 185.872, 62.745], ["M9", 185.872, 64.745], ["M9", 185.872, 66.745], ["M9", 185.872, 68.745], ["M9", 185.872, 70.745], ["M9", 185.872, 72.745], ["M9", 185.872, 74.745], ["M9", 192.016, 60.745], ["M9", 192.016, 62.745], ["M9", 192.016, 64.745], ["M9", 192.016, 66.745], ["M9", 192.016, 68.745], ["M9", 192.016, 70.745], ["M9", 192.016, 72.745], ["M9", 192.016, 74.745], ["M9", 179.728, 110.745], ["M9", 179.728, 112.745], ["M9", 179.728, 114.745], ["M9", 179.728, 116.745], ["M9", 179.728, 118.745], ["M9", 179.728, 120.745], ["M9", 179.728, 122.745], ["M9", 179.728, 124.745], ["M9", 185.872, 110.745], ["M9", 185.872, 112.745], ["M9", 185.872, 114.745], ["M9", 185.872, 116.745], ["M9", 185.872, 118.745], ["M9", 185.872, 120.745], ["M9", 185.872, 122.745], ["M9", 185.872, 124.745], ["M9", 192.016, 110.745], ["M9", 192.016, 112.745], ["M9", 192.016, 114.745], ["M9", 192.016, 116.745], ["M9", 192.016, 118.745], ["M9", 192.016, 120.745], ["M9", 192.016, 122.745], ["M9", 192.016, 124.745], ["M9", 179.728, 160.745], ["M9", 179.728, 162.745], ["M9", 179.728, 164.745], ["M9", 179.728, 166.745], ["M9", 179.728, 168.745], ["M9", 179.728, 170.745], ["M9", 179.728, 172.745], ["M9", 179.728, 174.745], ["M9", 185.872, 160.745], ["M9", 185.872, 162.745], ["M9", 185.872, 164.745], ["M9", 185.872, 166.745], ["M9", 185.872, 168.745], ["M9", 185.872, 170.745], ["M9", 185.872, 172.745], ["M9", 185.872, 174.745], ["M9", 192.016, 160.745], ["M9", 192.016, 162.745], ["M9", 192.016, 164.745], ["M9", 192.016, 166.745], ["M9", 192.016, 168.745], ["M9", 192.016, 170.745], ["M9", 192.016, 172.745], ["M9", 192.016, 174.745], ["M9", 228.880, 10.745], ["M9", 228.880, 12.745], ["M9", 228.880, 14.745], ["M9", 228.880, 16.745], ["M9", 228.880, 18.745], ["M9", 228.880, 20.745], ["M9", 228.880, 22.745], ["M9", 228.880, 24.745], ["M9", 235.024, 10.745], ["M9", 235.024, 12.745], ["M9", 235.024, 14.745], ["M9", 235.024, 16.745], ["M9", 235.024, 18.745], ["M9", 235.024, 20.745], ["M9", 235.024, 22.745], ["M9", 235.024, 24.745], ["M9", 241.168, 10.745], ["M9", 241.168, 12.745], ["M9", 241.168, 14.745], ["M9", 241.168, 16.745], ["M9", 241.168, 18.745], ["M9", 241.168, 20.745], ["M9", 241.168, 22.745], ["M9", 241.168, 24.745], ["M9", 228.880, 60.745], ["M9", 228.880, 62.745], ["M9", 228.880, 64.745], ["M9", 228.880, 66.745], ["M9", 228.880, 68.745], ["M9", 228.880, 70.745], ["M9", 228.880, 72.745], ["M9", 228.880, 74.745], ["M9", 235.024, 60.745], ["M9", 235.024, 62.745], ["M9", 235.024, 64.745], ["M9", 235.024, 66.745], ["M9", 235.024, 68.745], ["M9", 235.024, 70.745], ["M9", 235.024, 72.745], ["M9", 235.024, 74.745], ["M9", 241.168, 60.745], ["M9", 241.168, 62.745], ["M9", 241.168, 64.745], ["M9", 241.168, 66.745], ["M9", 241.168, 68.745], ["M9", 241.168, 70.745], ["M9", 241.168, 72.745], ["M9", 241.168, 74.745], ["M9", 228.880, 110.745], ["M9", 228.880, 112.745], ["M9", 228.880, 114.745], ["M9", 228.880, 116.745], ["M9", 228.880, 118.745], ["M9", 228.880, 120.745], ["M9", 228.880, 122.745], ["M9", 228.880, 124.745], ["M9", 235.024, 110.745], ["M9", 235.024, 112.745], ["M9", 235.024, 114.745], ["M9", 235.024, 116.745], ["M9", 235.024, 118.745], ["M9", 235.024, 120.745], ["M9", 235.024, 122.745], ["M9", 235.024, 124.745], ["M9", 241.168, 110.745], ["M9", 241.168, 112.745], ["M9", 241.168, 114.745], ["M9", 241.168, 116.745], ["M9", 241.168, 118.745], ["M9", 241.168, 120.745], ["M9", 241.168, 122.745], ["M9", 241.168, 124.745], ["M9", 228.880, 160.745], ["M9", 228.880, 162.745], ["M9", 228.880, 164.745], ["M9", 228.880, 166.745], ["M9", 228.880, 168.745], ["M9", 228.880, 170.745], ["M9", 228.880, 172.745], ["M9", 228.880, 174.745], ["M9", 235.024, 160.745], ["M9", 235.024, 162.745], ["M9", 235.024, 164.745], ["M9", 235.024, 166.745], ["M9", 235.024, 168.745], ["M9", 235.024, 170.745], ["M9", 235.024, 172.745], ["M9", 235.024, 174.745], ["M9", 241.168, 160.745], ["M9", 241.168, 162.745], ["M9", 241.168, 164.745], ["M9", 241.168, 166.745], ["M9", 241.168, 168.745], ["M9", 241.168, 170.745], ["M9", 241.168, 172.745], ["M9", 241.168, 174.745], ["M9", 284.176, 10.745], ["M9", 284.176, 12.745], ["M9", 284.176, 14.745], ["M9", 284.176, 16.745], ["M9", 284.176, 18.745], ["M9", 284.176, 20.745], ["M9", 284.176, 22.745], ["M9", 284.176, 24.745], ["M9", 290.320, 10.745], ["M9", 290.320, 12.745], ["M9", 290.320, 14.745], ["M9", 290.320, 16.745], ["M9", 290.320, 18.745], ["M9", 290.320, 20.745], ["M9", 290.320, 22.745], ["M9", 290.320, 24.745], ["M9", 284.176, 60.745], ["M9", 284.176, 62.745], ["M9", 284.176, 64.745], ["M9", 284.176, 66.745], ["M9", 284.176, 68.745], ["M9", 284.176, 70.745], ["M9", 284.176, 72.745], ["M9", 284.176, 74.745], ["M9", 290.320, 60.745], ["M9", 290.320, 62.745], ["M9", 290.320, 64.745], ["M9", 290.320, 66.745], ["M9", 290.320, 68.745], ["M9", 290.320, 70.745], ["M9", 290.320, 72.745], ["M9", 290.320, 74.745], ["M9", 284.176, 110.745], ["M9", 284.176, 112.745], ["M9", 284.176, 114.745], ["M9", 284.176, 116.745], ["M9", 284.176, 118.745], ["M9", 284.176, 120.745], ["M9", 284.176, 122.745], ["M9", 284.176, 124.745], ["M9", 290.320, 110.745], ["M9", 290.320, 112.745], ["M9", 290.320, 114.745], ["M9", 290.320, 116.745], ["M9", 290.320, 118.745], ["M9", 290.320, 120.745], ["M9", 290.320, 122.745], ["M9", 290.320, 124.745], ["M9", 284.176, 160.745], ["M9", 284.176, 162.745], ["M9", 284.176, 164.745], ["M9", 284.176, 166.745], ["M9", 284.176, 168.745], ["M9", 284.176, 170.745], ["M9", 284.176, 172.745], ["M9", 284.176, 174.745], ["M9", 290.320, 160.745], ["M9", 290.320, 162.745], ["M9", 290.320, 164.745], ["M9", 290.320, 166.745], ["M9", 290.320, 168.745], ["M9", 290.320, 170.745], ["M9", 290.320, 172.745], ["M9", 290.320, 174.745], ["M9", 333.328, 10.745], ["M9", 333.328, 12.745], ["M9", 333.328, 14.745], ["M9", 333.328, 16.745], ["M9", 333.328, 18.745], ["M9", 333.328, 20.745], ["M9", 333.328, 22.745], ["M9", 333.328, 24.745], ["M9", 339.472, 10.745], ["M9", 339.472, 12.745], ["M9", 339.472, 14.745], ["M9", 339.472, 16.745], ["M9", 339.472, 18.745], ["M9", 339.472, 20.745], ["M9", 339.472, 22.745], ["M9", 339.472, 24.745], ["M9", 333.328, 60.745], ["M9", 333.328, 62.745], ["M9", 333.328, 64.745], ["M9", 333.328, 66.745], ["M9", 333.328, 68.745], ["M9", 333.328, 70.745], ["M9", 333.328, 72.745], ["M9", 333.328, 74.745], ["M9", 339.472, 60.745], ["M9", 339.472, 62.745], ["M9", 339.472, 64.745], ["M9", 339.472, 66.745], ["M9", 339.472, 68.745], ["M9", 339.472, 70.745], ["M9", 339.472, 72.745], ["M9", 339.472, 74.745], ["M9", 333.328, 110.745], ["M9", 333.328, 112.745], ["M9", 333.328, 114.745], ["M9", 333.328, 116.745], ["M9", 333.328, 118.745], ["M9", 333.328, 120.745], ["M9", 333.328, 122.745], ["M9", 333.328, 124.745], ["M9", 339.472, 110.745], ["M9", 339.472, 112.745], ["M9", 339.472, 114.745], ["M9", 339.472, 116.745], ["M9", 339.472, 118.745], ["M9", 339.472, 120.745], ["M9", 339.472, 122.745], ["M9", 339.472, 124.745], ["M9", 333.328, 160.745], ["M9", 333.328, 162.745], ["M9", 333.328, 164.745], ["M9", 333.328, 166.745], ["M9", 333.328, 168.745], ["M9", 333.328, 170.745], ["M9", 333.328, 172.745], ["M9", 333.328, 174.745], ["M9", 339.472, 160.745], ["M9", 339.472, 162.745], ["M9", 339.472, 164.745], ["M9", 339.472, 166.745], ["M9", 339.472, 168.745], ["M9", 339.472, 170.745], ["M9", 339.472, 172.745], ["M9", 339.472, 174.745], ["M9", 382.480, 10.745], ["M9", 382.480, 12.745], ["M9", 382.480, 14.745], ["M9", 382.480, 16.745], ["M9", 382.480, 18.745], ["M9", 382.480, 20.745], ["M9", 382.480, 22.745], ["M9", 382.480, 24.745], ["M9", 388.624, 10.745], ["M9", 388.624, 12.745], ["M9", 388.624, 14.745], ["M9", 388.624, 16.745], ["M9", 388.624, 18.745], ["M9", 388.624, 20.745], ["M9", 388.624, 22.745], ["M9", 388.624, 24.745], ["M9", 382.480, 60.745], ["M9", 382.480, 62.745], ["M9", 382.480, 64.745], ["M9", 382.480, 66.745], ["M9", 382.480, 68.745], ["M9", 382.480, 70.745], ["M9", 382.480, 72.745], ["M9", 382.480, 74.745], ["M9", 388.624, 60.745], ["M9", 388.624, 62.745], ["M9", 388.624, 64.745], ["M9", 388.624, 66.745], ["M9", 388.624, 68.745], ["M9", 388.624, 70.745], ["M9", 388.624, 72.745], ["M9", 388.624, 74.745], ["M9", 382.480, 110.745], ["M9", 382.480, 112.745], ["M9", 382.480, 114.745], ["M9", 382.480, 116.745], ["M9", 382.480, 118.745], ["M9", 382.480, 120.745], ["M9", 382.480, 122.745], ["M9", 382.480, 124.745], ["M9", 388.624, 110.745], ["M9", 388.624, 112.745], ["M9", 388.624, 114.745], ["M9", 388.624, 116.745], ["M9", 388.624, 118.745], ["M9", 388.624, 120.745], ["M9", 388.624, 122.745], ["M9", 388.624, 124.745], ["M9", 382.480, 160.745], ["M9", 382.480, 162.745], ["M9", 382.480, 164.745], ["M9", 382.480, 166.745], ["M9", 382.480, 168.745], ["M9", 382.480, 170.745], ["M9", 382.480, 172.745], ["M9", 382.480, 174.745], ["M9", 388.624, 160.745], ["M9", 388.624, 162.745], ["M9", 388.624, 164.745], ["M9", 388.624, 166.745], ["M9", 388.624, 168.745], ["M9", 388.624, 170.745], ["M9", 388.624, 172.745], ["M9", 388.624, 174.745]]

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_top_sp.sdc"]

# scan shift at 100 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_top_sp.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/narrow/tile/views/cpr_tile.lef"
gds = "build/narrow/tile/final.gds"
lib = { slow = "build/narrow/tile/views/cpr_tile_ss.lib", typical = "build/narrow/tile/views/cpr_tile_tt.lib", fast = "build/narrow/tile/views/cpr_tile_ff.lib" }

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

# deliberate bugs in the single-port delay line, each planted in the patched RTL and caught by the released and the
# flag's runs in four states, where the bank's assertion fails a run as a mismatch does
[[fault]]
name = "sp_wrong_delay"
build = "python3 eco/slip/faults/plant.py sp/faults/wrong_delay.patch"
command = "make sp-runs"
says = "FAIL"

[[fault]]
name = "sp_read_both_banks"
build = "python3 eco/slip/faults/plant.py sp/faults/read_both_banks.patch"
command = "make sp-runs"
says = "FAIL"
