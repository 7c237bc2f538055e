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
sources.VDD = [["M9", 4.140, 10.745], ["M9", 4.140, 12.745], ["M9", 4.140, 14.745], ["M9", 4.140, 16.745], ["M9", 4.140, 18.745], ["M9", 4.140, 20.745], ["M9", 4.140, 22.745], ["M9", 4.140, 24.745], ["M9", 14.940, 10.745], ["M9", 14.940, 12.745], ["M9", 14.940, 14.745], ["M9", 14.940, 16.745], ["M9", 14.940, 18.745], ["M9", 14.940, 20.745], ["M9", 14.940, 22.745], ["M9", 14.940, 24.745], ["M9", 4.140, 60.745], ["M9", 4.140, 62.745], ["M9", 4.140, 64.745], ["M9", 4.140, 66.745], ["M9", 4.140, 68.745], ["M9", 4.140, 70.745], ["M9", 4.140, 72.745], ["M9", 4.140, 74.745], ["M9", 14.940, 60.745], ["M9", 14.940, 62.745], ["M9", 14.940, 64.745], ["M9", 14.940, 66.745], ["M9", 14.940, 68.745], ["M9", 14.940, 70.745], ["M9", 14.940, 72.745], ["M9", 14.940, 74.745], ["M9", 4.140, 110.745], ["M9", 4.140, 112.745], ["M9", 4.140, 114.745], ["M9", 4.140, 116.745], ["M9", 4.140, 118.745], ["M9", 4.140, 120.745], ["M9", 4.140, 122.745], ["M9", 4.140, 124.745], ["M9", 14.940, 110.745], ["M9", 14.940, 112.745], ["M9", 14.940, 114.745], ["M9", 14.940, 116.745], ["M9", 14.940, 118.745], ["M9", 14.940, 120.745], ["M9", 14.940, 122.745], ["M9", 14.940, 124.745], ["M9", 4.140, 160.745], ["M9", 4.140, 162.745], ["M9", 4.140, 164.745], ["M9", 4.140, 166.745], ["M9", 4.140, 168.745], ["M9", 4.140, 170.745], ["M9", 4.140, 172.745], ["M9", 4.140, 174.745], ["M9", 14.940, 160.745], ["M9", 14.940, 162.745], ["M9", 14.940, 164.745], ["M9", 14.940, 166.745], ["M9", 14.940, 168.745], ["M9", 14.940, 170.745], ["M9", 14.940, 172.745], ["M9", 14.940, 174.745], ["M9", 58.140, 10.745], ["M9", 58.140, 12.745], ["M9", 58.140, 14.745], ["M9", 58.140, 16.745], ["M9", 58.140, 18.745], ["M9", 58.140, 20.745], ["M9", 58.140, 22.745], ["M9", 58.140, 24.745], ["M9", 58.140, 60.745], ["M9", 58.140, 62.745], ["M9", 58.140, 64.745], ["M9", 58.140, 66.745], ["M9", 58.140, 68.745], ["M9", 58.140, 70.745], ["M9", 58.140, 72.745], ["M9", 58.140, 74.745], ["M9", 58.140, 110.745], ["M9", 58.140, 112.745], ["M9", 58.140, 114.745], ["M9", 58.140, 116.745], ["M9", 58.140, 118.745], ["M9", 58.140, 120.745], ["M9", 58.140, 122.745], ["M9", 58.140, 124.745], ["M9", 58.140, 160.745], ["M9", 58.140, 162.745], ["M9", 58.140, 164.745], ["M9", 58.140, 166.745], ["M9", 58.140, 168.745], ["M9", 58.140, 170.745], ["M9", 58.140, 172.745], ["M9", 58.140, 174.745], ["M9", 101.340, 10.745], ["M9", 101.340, 12.745], ["M9", 101.340, 14.745], ["M9", 101.340, 16.745], ["M9", 101.340, 18.745], ["M9", 101.340, 20.745], ["M9", 101.340, 22.745], ["M9", 101.340, 24.745], ["M9", 112.140, 10.745], ["M9", 112.140, 12.745], ["M9", 112.140, 14.745], ["M9", 112.140, 16.745], ["M9", 112.140, 18.745], ["M9", 112.140, 20.745], ["M9", 112.140, 22.745], ["M9", 112.140, 24.745], ["M9", 101.340, 60.745], ["M9", 101.340, 62.745], ["M9", 101.340, 64.745], ["M9", 101.340, 66.745], ["M9", 101.340, 68.745], ["M9", 101.340, 70.745], ["M9", 101.340, 72.745], ["M9", 101.340, 74.745], ["M9", 112.140, 60.745], ["M9", 112.140, 62.745], ["M9", 112.140, 64.745], ["M9", 112.140, 66.745], ["M9", 112.140, 68.745], ["M9", 112.140, 70.745], ["M9", 112.140, 72.745], ["M9", 112.140, 74.745], ["M9", 101.340, 110.745], ["M9", 101.340, 112.745], ["M9", 101.340, 114.745], ["M9", 101.340, 116.745], ["M9", 101.340, 118.745], ["M9", 101.340, 120.745], ["M9", 101.340, 122.745], ["M9", 101.340, 124.745], ["M9", 112.140, 110.745], ["M9", 112.140, 112.745], ["M9", 112.140, 114.745], ["M9", 112.140, 116.745], ["M9", 112.140, 118.745], ["M9", 112.140, 120.745], ["M9", 112.140, 122.745], ["M9", 112.140, 124.745], ["M9", 101.340, 160.745], ["M9", 101.340, 162.745], ["M9", 101.340, 164.745], ["M9", 101.340, 166.745], ["M9", 101.340, 168.745], ["M9", 101.340, 170.745], ["M9", 101.340, 172.745], ["M9", 101.340, 174.745], ["M9", 112.140, 160.745], ["M9", 112.140, 162.745], ["M9", 112.140, 164.745], ["M9", 112.140, 166.745], ["M9", 112.140, 168.745], ["M9", 112.140, 170.745], ["M9", 112.140, 172.745], ["M9", 112.140, 174.745], ["M9", 155.340, 10.745], ["M9", 155.340, 12.745], ["M9", 155.340, 14.745], ["M9", 155.340, 16.745], ["M9", 155.340, 18.745], ["M9", 155.340, 20.745], ["M9", 155.340, 22.745], ["M9", 155.340, 24.745], ["M9", 155.340, 60.745], ["M9", 155.340, 62.745], ["M9", 155.340, 64.745], ["M9", 155.340, 66.745], ["M9", 155.340, 68.745], ["M9", 155.340, 70.745], ["M9", 155.340, 72.745], ["M9", 155.340, 74.745], ["M9", 155.340, 110.745], ["M9", 155.340, 112.745], ["M9", 155.340, 114.745], ["M9", 155.340, 116.745], ["M9", 155.340, 118.745], ["M9", 155.340, 120.745], ["M9", 155.340, 122.745], ["M9", 155.340, 124.745], ["M9", 155.340, 160.745], ["M9", 155.340, 162.745], ["M9", 155.340, 164.745], ["M9", 155.340, 166.745], ["M9", 155.340, 168.745], ["M9", 155.340, 170.745], ["M9", 155.340, 172.745], ["M9", 155.340, 174.745], ["M9", 209.340, 10.745], ["M9", 209.340, 12.745], ["M9", 209.340, 14.745], ["M9", 209.340, 16.745], ["M9", 209.340, 18.745], ["M9", 209.340, 20.745], ["M9", 209.340, 22.745], ["M9", 209.340, 24.745], ["M9", 209.340, 60.745], ["M9", 209.340, 62.745], ["M9", 209.340, 64.745], ["M9", 209.340, 66.745], ["M9", 209.340, 68.745], ["M9", 209.340, 70.745], ["M9", 209.340, 72.745], ["M9", 209.340, 74.745], ["M9", 209.340, 110.745], ["M9", 209.340, 112.745], ["M9", 209.340, 114.745], ["M9", 209.340, 116.745], ["M9", 209.340, 118.745], ["M9", 209.340, 120.745], ["M9", 209.340, 122.745], ["M9", 209.340, 124.745], ["M9", 209.340, 160.745], ["M9", 209.340, 162.745], ["M9", 209.340, 164.745], ["M9", 209.340, 166.745], ["M9", 209.340, 168.745], ["M9", 209.340, 170.745], ["M9", 209.340, 172.745], ["M9", 209.340, 174.745], ["M9", 252.540, 10.745], ["M9", 252.540, 12.745], ["M9", 252.540, 14.745], ["M9", 252.540, 16.745], ["M9", 252.540, 18.745], ["M9", 252.540, 20.745], ["M9", 252.540, 22.745], ["M9", 252.540, 24.745], ["M9", 263.340, 10.745], ["M9", 263.340, 12.745], ["M9", 263.340, 14.745], ["M9", 263.340, 16.745], ["M9", 263.340, 18.745], ["M9", 263.340, 20.745], ["M9", 263.340, 22.745], ["M9", 263.340, 24.745], ["M9", 252.540, 60.745], ["M9", 252.540, 62.745], ["M9", 252.540, 64.745], ["M9", 252.540, 66.745], ["M9", 252.540, 68.745], ["M9", 252.540, 70.745], ["M9", 252.540, 72.745], ["M9", 252.540, 74.745], ["M9", 263.340, 60.745], ["M9", 263.340, 62.745], ["M9", 263.340, 64.745], ["M9", 263.340, 66.745], ["M9", 263.340, 68.745], ["M9", 263.340, 70.745], ["M9", 263.340, 72.745], ["M9", 263.340, 74.745], ["M9", 252.540, 110.745], ["M9", 252.540, 112.745], ["M9", 252.540, 114.745], ["M9", 252.540, 116.745], ["M9", 252.540, 118.745], ["M9", 252.540, 120.745], ["M9", 252.540, 122.745], ["M9", 252.540, 124.745], ["M9", 263.340, 110.745], ["M9", 263.340, 112.745], ["M9", 263.340, 114.745], ["M9", 263.340, 116.745], ["M9", 263.340, 118.745], ["M9", 263.340, 120.745], ["M9", 263.340, 122.745], ["M9", 263.340, 124.745], ["M9", 252.540, 160.745], ["M9", 252.540, 162.745], ["M9", 252.540, 164.745], ["M9", 252.540, 166.745], ["M9", 252.540, 168.745], ["M9", 252.540, 170.745], ["M9", 252.540, 172.745], ["M9", 252.540, 174.745], ["M9", 263.340, 160.745], ["M9", 263.340, 162.745], ["M9", 263.340, 164.745], ["M9", 263.340, 166.745], ["M9", 263.340, 168.745], ["M9", 263.340, 170.745], ["M9", 263.340, 172.745], ["M9", 263.340, 174.745], ["M9", 306.540, 10.745], ["M9", 306.540, 12.745], ["M9", 306.540, 14.745], ["M9", 306.540, 16.745], ["M9", 306.540, 18.745], ["M9", 306.540, 20.745], ["M9", 306.540, 22.745], ["M9", 306.540, 24.745], ["M9", 306.540, 60.745], ["M9", 306.540, 62.745], ["M9", 306.540, 64.745], ["M9", 306.540, 66.745], ["M9", 306.540, 68.745], ["M9", 306.540, 70.745], ["M9", 306.540, 72.745], ["M9", 306.540, 74.745], ["M9", 306.540, 110.745], ["M9", 306.540, 112.745], ["M9", 306.540, 114.745], ["M9", 306.540, 116.745], ["M9", 306.540, 118.745], ["M9", 306.540, 120.745], ["M9", 306.540, 122.745], ["M9", 306.540, 124.745], ["M9", 306.540, 160.745], ["M9", 306.540, 162.745], ["M9", 306.540, 164.745], ["M9", 306.540, 166.745], ["M9", 306.540, 168.745], ["M9", 306.540, 170.745], ["M9", 306.540, 172.745], ["M9", 306.540, 174.745], ["M9", 349.740, 10.745], ["M9", 349.740, 12.745], ["M9", 349.740, 14.745], ["M9", 349.740, 16.745], ["M9", 349.740, 18.745], ["M9", 349.740, 20.745], ["M9", 349.740, 22.745], ["M9", 349.740, 24.745], ["M9", 360.540, 10.745], ["M9", 360.540, 12.745], ["M9", 360.540, 14.745], ["M9", 360.540, 16.745], ["M9", 360.540, 18.745], ["M9", 360.540, 20.745], ["M9", 360.540, 22.745], ["M9", 360.540, 24.745], ["M9", 349.740, 60.745], ["M9", 349.740, 62.745], ["M9", 349.740, 64.745], ["M9", 349.740, 66.745], ["M9", 349.740, 68.745], ["M9", 349.740, 70.745], ["M9", 349.740, 72.745], ["M9", 349.740, 74.745], ["M9", 360.540, 60.745], ["M9", 360.540, 62.745], ["M9", 360.540, 64.745], ["M9", 360.540, 66.745], ["M9", 360.540, 68.745], ["M9", 360.540, 70.745], ["M9", 360.540, 72.745], ["M9", 360.540, 74.745], ["M9", 349.740, 110.745], ["M9", 349.740, 112.745], ["M9", 349.740, 114.745], ["M9", 349.740, 116.745], ["M9", 349.740, 118.745], ["M9", 349.740, 120.745], ["M9", 349.740, 122.745], ["M9", 349.740, 124.745], ["M9", 360.540, 110.745], ["M9", 360.540, 112.745], ["M9", 360.540, 114.745], ["M9", 360.540, 116.745], ["M9", 360.540, 118.745], ["M9", 360.540, 120.745], ["M9", 360.540, 122.745], ["M9", 360.540, 124.745], ["M9", 349.740, 160.745], ["M9", 349.740, 162.745], ["M9", 349.740, 164.745], ["M9", 349.740, 166.745], ["M9", 349.740, 168.745], ["M9", 349.740, 170.745], ["M9", 349.740, 172.745], ["M9", 349.740, 174.745], ["M9", 360.540, 160.745], ["M9", 360.540, 162.745], ["M9", 360.540, 164.745], ["M9", 360.540, 166.745], ["M9", 360.540, 168.745], ["M9", 360.540, 170.745], ["M9", 360.540, 172.745], ["M9", 360.540, 174.745]]
sources.VSS = [["M9", 33.940, 10.745], ["M9", 33.940, 12.745], ["M9", 33.940, 14.745], ["M9", 33.940, 16.745], ["M9", 33.940, 18.745], ["M9", 33.940, 20.745], ["M9", 33.940, 22.745], ["M9", 33.940, 24.745], ["M9", 33.940, 60.745], ["M9", 33.940, 62.745], ["M9", 33.940, 64.745], ["M9", 33.940, 66.745], ["M9", 33.940, 68.745], ["M9", 33.940, 70.745], ["M9", 33.940, 72.745], ["M9", 33.940, 74.745], ["M9", 33.940, 110.745], ["M9", 33.940, 112.745], ["M9", 33.940, 114.745], ["M9", 33.940, 116.745], ["M9", 33.940, 118.745], ["M9", 33.940, 120.745], ["M9", 33.940, 122.745], ["M9", 33.940, 124.745], ["M9", 33.940, 160.745], ["M9", 33.940, 162.745], ["M9", 33.940, 164.745], ["M9", 33.940, 166.745], ["M9", 33.940, 168.745], ["M9", 33.940, 170.745], ["M9", 33.940, 172.745], ["M9", 33.940, 174.745], ["M9", 77.140, 10.745], ["M9", 77.140, 12.745], ["M9", 77.140, 14.745], ["M9", 77.140, 16.745], ["M9", 77.140, 18.745], ["M9", 77.140, 20.745], ["M9", 77.140, 22.745], ["M9", 77.140, 24.745], ["M9", 87.940, 10.745], ["M9", 87.940, 12.745], ["M9", 87.940, 14.745], ["M9", 87.940, 16.745], ["M9", 87.940, 18.745], ["M9", 87.940, 20.745], ["M9", 87.940, 22.745], ["M9", 87.940, 24.745], ["M9", 77.140, 60.745], ["M9", 77.140, 62.745], ["M9", 77.140, 64.745], ["M9", 77.140, 66.745], ["M9", 77.140, 68.745], ["M9", 77.140, 70.745], ["M9", 77.140, 72.745], ["M9", 77.140, 74.745], ["M9", 87.940, 60.745], ["M9", 87.940, 62.745], ["M9", 87.940, 64.745], ["M9", 87.940, 66.745], ["M9", 87.940, 68.745], ["M9", 87.940, 70.745], ["M9", 87.940, 72.745], ["M9", 87.940, 74.745], ["M9", 77.140, 110.745], ["M9", 77.140, 112.745], ["M9", 77.140, 114.745], ["M9", 77.140, 116.745], ["M9", 77.140, 118.745], ["M9", 77.140, 120.745], ["M9", 77.140, 122.745], ["M9", 77.140, 124.745], ["M9", 87.940, 110.745], ["M9", 87.940, 112.745], ["M9", 87.940, 114.745], ["M9", 87.940, 116.745], ["M9", 87.940, 118.745], ["M9", 87.940, 120.745], ["M9", 87.940, 122.745], ["M9", 87.940, 124.745], ["M9", 77.140, 160.745], ["M9", 77.140, 162.745], ["M9", 77.140, 164.745], ["M9", 77.140, 166.745], ["M9", 77.140, 168.745], ["M9", 77.140, 170.745], ["M9", 77.140, 172.745], ["M9", 77.140, 174.745], ["M9", 87.940, 160.745], ["M9", 87.940, 162.745], ["M9", 87.940, 164.745], ["M9", 87.940, 166.745], ["M9", 87.940, 168.745], ["M9", 87.940, 170.745], ["M9", 87.940, 172.745], ["M9", 87.940, 174.745], ["M9", 131.140, 10.745], ["M9", 131.140, 12.745], ["M9", 131.140, 14.745], ["M9", 131.140, 16.745], ["M9", 131.140, 18.745], ["M9", 131.140, 20.745], ["M9", 131.140, 22.745], ["M9", 131.140, 24.745], ["M9", 131.140, 60.745], ["M9", 131.140, 62.745], ["M9", 131.140, 64.745], ["M9", 131.140, 66.745], ["M9", 131.140, 68.745], ["M9", 131.140, 70.745], ["M9", 131.140, 72.745], ["M9", 131.140, 74.745], ["M9", 131.140, 110.745], ["M9", 131.140, 112.745], ["M9", 131.140, 114.745], ["M9", 131.140, 116.745], ["M9", 131.140, 118.745], ["M9", 131.140, 120.745], ["M9", 131.140, 122.745], ["M9", 131.140, 124.745], ["M9", 131.140, 160.745], ["M9", 131.140, 162.745], ["M9", 131.140, 164.745], ["M9", 131.140, 166.745], ["M9", 131.140, 168.745], ["M9", 131.140, 170.745], ["M9", 131.140, 172.745], ["M9", 131.140, 174.745], ["M9", 185.140, 10.745], ["M9", 185.140, 12.745], ["M9", 185.140, 14.745], ["M9", 185.140, 16.745], ["M9", 185.140, 18.745], ["M9", 185.140, 20.745], ["M9", 185.140, 22.745], ["M9", 185.140, 24.745], ["M9", 185.140, 60.745], ["M9", 185.140, 62.745], ["M9", 185.140, 64.745], ["M9", 185.140, 66.745], ["M9", 185.140, 68.745], ["M9", 185.140, 70.745], ["M9", 185.140, 72.745], ["M9", 185.140, 74.745], ["M9", 185.140, 110.745], ["M9", 185.140, 112.745], ["M9", 185.140, 114.745], ["M9", 185.140, 116.745], ["M9", 185.140, 118.745], ["M9", 185.140, 120.745], ["M9", 185.140, 122.745], ["M9", 185.140, 124.745], ["M9", 185.140, 160.745], ["M9", 185.140, 162.745], ["M9", 185.140, 164.745], ["M9", 185.140, 166.745], ["M9", 185.140, 168.745], ["M9", 185.140, 170.745], ["M9", 185.140, 172.745], ["M9", 185.140, 174.745], ["M9", 228.340, 10.745], ["M9", 228.340, 12.745], ["M9", 228.340, 14.745], ["M9", 228.340, 16.745], ["M9", 228.340, 18.745], ["M9", 228.340, 20.745], ["M9", 228.340, 22.745], ["M9", 228.340, 24.745], ["M9", 239.140, 10.745], ["M9", 239.140, 12.745], ["M9", 239.140, 14.745], ["M9", 239.140, 16.745], ["M9", 239.140, 18.745], ["M9", 239.140, 20.745], ["M9", 239.140, 22.745], ["M9", 239.140, 24.745], ["M9", 228.340, 60.745], ["M9", 228.340, 62.745], ["M9", 228.340, 64.745], ["M9", 228.340, 66.745], ["M9", 228.340, 68.745], ["M9", 228.340, 70.745], ["M9", 228.340, 72.745], ["M9", 228.340, 74.745], ["M9", 239.140, 60.745], ["M9", 239.140, 62.745], ["M9", 239.140, 64.745], ["M9", 239.140, 66.745], ["M9", 239.140, 68.745], ["M9", 239.140, 70.745], ["M9", 239.140, 72.745], ["M9", 239.140, 74.745], ["M9", 228.340, 110.745], ["M9", 228.340, 112.745], ["M9", 228.340, 114.745], ["M9", 228.340, 116.745], ["M9", 228.340, 118.745], ["M9", 228.340, 120.745], ["M9", 228.340, 122.745], ["M9", 228.340, 124.745], ["M9", 239.140, 110.745], ["M9", 239.140, 112.745], ["M9", 239.140, 114.745], ["M9", 239.140, 116.745], ["M9", 239.140, 118.745], ["M9", 239.140, 120.745], ["M9", 239.140, 122.745], ["M9", 239.140, 124.745], ["M9", 228.340, 160.745], ["M9", 228.340, 162.745], ["M9", 228.340, 164.745], ["M9", 228.340, 166.745], ["M9", 228.340, 168.745], ["M9", 228.340, 170.745], ["M9", 228.340, 172.745], ["M9", 228.340, 174.745], ["M9", 239.140, 160.745], ["M9", 239.140, 162.745], ["M9", 239.140, 164.745], ["M9", 239.140, 166.745], ["M9", 239.140, 168.745], ["M9", 239.140, 170.745], ["M9", 239.140, 172.745], ["M9", 239.140, 174.745], ["M9", 282.340, 10.745], ["M9", 282.340, 12.745], ["M9", 282.340, 14.745], ["M9", 282.340, 16.745], ["M9", 282.340, 18.745], ["M9", 282.340, 20.745], ["M9", 282.340, 22.745], ["M9", 282.340, 24.745], ["M9", 282.340, 60.745], ["M9", 282.340, 62.745], ["M9", 282.340, 64.745], ["M9", 282.340, 66.745], ["M9", 282.340, 68.745], ["M9", 282.340, 70.745], ["M9", 282.340, 72.745], ["M9", 282.340, 74.745], ["M9", 282.340, 110.745], ["M9", 282.340, 112.745], ["M9", 282.340, 114.745], ["M9", 282.340, 116.745], ["M9", 282.340, 118.745], ["M9", 282.340, 120.745], ["M9", 282.340, 122.745], ["M9", 282.340, 124.745], ["M9", 282.340, 160.745], ["M9", 282.340, 162.745], ["M9", 282.340, 164.745], ["M9", 282.340, 166.745], ["M9", 282.340, 168.745], ["M9", 282.340, 170.745], ["M9", 282.340, 172.745], ["M9", 282.340, 174.745], ["M9", 325.540, 10.745], ["M9", 325.540, 12.745], ["M9", 325.540, 14.745], ["M9", 325.540, 16.745], ["M9", 325.540, 18.745], ["M9", 325.540, 20.745], ["M9", 325.540, 22.745], ["M9", 325.540, 24.745], ["M9", 336.340, 10.745], ["M9", 336.340, 12.745], ["M9", 336.340, 14.745], ["M9", 336.340, 16.745], ["M9", 336.340, 18.745], ["M9", 336.340, 20.745], ["M9", 336.340, 22.745], ["M9", 336.340, 24.745], ["M9", 325.540, 60.745], ["M9", 325.540, 62.745], ["M9", 325.540, 64.745], ["M9", 325.540, 66.745], ["M9", 325.540, 68.745], ["M9", 325.540, 70.745], ["M9", 325.540, 72.745], ["M9", 325.540, 74.745], ["M9", 336.340, 60.745], ["M9", 336.340, 62.745], ["M9", 336.340, 64.745], ["M9", 336.340, 66.745], ["M9", 336.340, 68.745], ["M9", 336.340, 70.745], ["M9", 336.340, 72.745], ["M9", 336.340, 74.745], ["M9", 325.540, 110.745], ["M9", 325.540, 112.745], ["M9", 325.540, 114.745], ["M9", 325.540, 116.745], ["M9", 325.540, 118.745], ["M9", 325.540, 120.745], ["M9", 325.540, 122.745], ["M9", 325.540, 124.745], ["M9", 336.340, 110.745], ["M9", 336.340, 112.745], ["M9", 336.340, 114.745], ["M9", 336.340, 116.745], ["M9", 336.340, 118.745], ["M9", 336.340, 120.745], ["M9", 336.340, 122.745], ["M9", 336.340, 124.745], ["M9", 325.540, 160.745], ["M9", 325.540, 162.745], ["M9", 325.540, 164.745], ["M9", 325.540, 166.745], ["M9", 325.540, 168.745], ["M9", 325.540, 170.745], ["M9", 325.540, 172.745], ["M9", 325.540, 174.745], ["M9", 336.340, 160.745], ["M9", 336.340, 162.745], ["M9", 336.340, 164.745], ["M9", 336.340, 166.745], ["M9", 336.340, 168.745], ["M9", 336.340, 170.745], ["M9", 336.340, 172.745], ["M9", 336.340, 174.745], ["M9", 379.540, 10.745], ["M9", 379.540, 12.745], ["M9", 379.540, 14.745], ["M9", 379.540, 16.745], ["M9", 379.540, 18.745], ["M9", 379.540, 20.745], ["M9", 379.540, 22.745], ["M9", 379.540, 24.745], ["M9", 379.540, 60.745], ["M9", 379.540, 62.745], ["M9", 379.540, 64.745], ["M9", 379.540, 66.745], ["M9", 379.540, 68.745], ["M9", 379.540, 70.745], ["M9", 379.540, 72.745], ["M9", 379.540, 74.745], ["M9", 379.540, 110.745], ["M9", 379.540, 112.745], ["M9", 379.540, 114.745], ["M9", 379.540, 116.745], ["M9", 379.540, 118.745], ["M9", 379.540, 120.745], ["M9", 379.540, 122.745], ["M9", 379.540, 124.745], ["M9", 379.540, 160.745], ["M9", 379.540, 162.745], ["M9", 379.540, 164.745], ["M9", 379.540, 166.745], ["M9", 379.540, 168.745], ["M9", 379.540, 170.745], ["M9", 379.540, 172.745], ["M9", 379.540, 174.745]]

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
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, each tile's scan_in then fed from its top segment"
