# Grassquit-EIS lane partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size 28,000 cells; ceiling at twice that
cells = 56000

# Lane share of the 3% static drop per rail; the top holds 2%
[limits]
ir_drop_pct = 1.0

# Lanes route and carry supply on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Active-read power of each tile-cache bank
[power]
macro_mw.fakeram_256x64 = 2.0

# Frozen outline: 134.568 x 97.200 um, from the 52% starting utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 13081
