# Grassquit-EIS top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 50,000 cells, from its first synthesis at full function
# (first estimate 17,000); ceiling at twice that
cells = 100000

# Top share of the 3% static drop per rail; each lane holds 1%
[limits]
ir_drop_pct = 2.0

# Top signals to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Main and ring clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# AXI4 read port toward the NoC
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Sample streams toward the write DMA
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# 8K60 P010: 7680 x 4320 x 1.5 x 60 = 2.986 Gsample/s at 1.0 GHz
[[goal]]
figure = "bench_samples_per_kcycle"
min = 2986

# Active-read power of each SRAM
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 6.0

# Frozen outline: 697.788 x 130.410 um, four lanes, the top's own region and the corridor
[[goal]]
figure = "die_area_um2"
max = 91000
