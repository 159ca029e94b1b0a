# Grassquit-EIS lane partition after the kit update
include = "signoff/eis_lane.limits.toml"
design = "designs/eis_lane.json"

[files]
synth = "build/eis_lane/synth/eis_lane.v"
def = "build/eco/eis_lane/final/eis_lane.def"
gds = "build/eco/eis_lane/final/eis_lane.gds"

# The frozen lane is the start
# The routed stage's DEF is the frozen layout, and sign-off refuses a start that is the very file it judges.
# The ECO may add buffers and resize or replace cells, which leave the logic, the tree and the frozen cells as they were.
[frozen]
start = "build/eis_lane/results/5_route.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update lands as an ECO on the signed-off lane, whose abstract the top places four times"

# Updated kit at each corner
# Its Liberty lacks the banned cells, and its extraction rules carry the raised wire capacitance.
# The banned cells come in a Liberty of their own, so that the frozen start, which may hold some, can be read;
# make check-eco bars them from the ECO layout.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/eco/kit/lib/*_SS_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_SS_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/eco/kit/lib/*_TT_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_TT_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/eco/kit/lib/*_FF_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_FF_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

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
