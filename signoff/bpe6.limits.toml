kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 25,000 cells of the six-lane derivative
cells = 50000

# 2% per rail at 1.25 times the power virus's power; static drop scales with current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The specification's targets are stated at the slow corner
[power]
corner = "slow_1p08V_125C"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# WEST EDGE
[[timing.port]]
name = "hit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trk_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

# EAST EDGE
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

# PASS-THROUGH BUS
[[timing.port]]
name = "pt_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "pt_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.2]

# THROUGHPUT
# Tracks of 512 hits at 6 lanes: 3 x 512 + 64 cycles
[[goal]]
figure = "bench_track_cycles"
max = 1600

# OUTLINE
# Fixed from the derivative's first placement and route: 1.2:1 at 52% utilization of the routed
# design (about 621,000 um2 of standard cells and 823,443 um2 of SRAMs in a 1830.72 x 1519.56 um
# core), a die of 1850.88 x 1542.24 um
[[goal]]
figure = "die_area_um2"
min = 2820000
max = 2860000
