# Grassquit-EIS lane partition
include = "signoff/eis_lane.limits.toml"
design = "designs/eis_lane.json"

[files]
synth = "build/eis_lane/synth/eis_lane.v"
def = "build/eis_lane/final/eis_lane.def"
gds = "build/eis_lane/final/eis_lane.gds"

# Tile-cache banks
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Fill staging buffer, only for the top bench that tests the lane in place
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# Link budgets from the top
# Each link takes one cycle from a top register to a lane register, and 55% of it lies outside the lane.
# Its input arrives at least 3% of the cycle after the lane's mean clock arrival: the top's links met
# hold at the lanes' pins with 64 ps or more to spare (T30).
[[timing.port]]
name = "*"
input_pct = [3, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Low bits of each sample
[[allow]]
what = "constant_output"
names = ["sample_data[0]", "sample_data[1]", "sample_data[2]", "sample_data[3]", "sample_data[4]", "sample_data[5]"]
reason = "a P010 sample carries its 10 bits in [15:6] and zeros in [5:0], as the interface description states"

[[mode]]
name = "func"
sdc = ["constraints/eis_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eis_lane.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

# Lane bench at the lane's own ports
[[extra_bench]]
top = "tb_eis_lane"
files = ["tb/tb_eis_lane.sv"]
plusargs = ["+test=latency", "+test=walk", "+test=chroma", "+test=misses", "+test=crowded", "+test=backtoback", "+test=r16", "+test=hintwait", "+test=frames", "+test=stale", "+test=stalls", "+test=victims"]
