include = "signoff/bpe.limits.toml"
design = "build/spare/src/design.json"

[files]
synth = "build/eco/synth/bpe.v"
def = "build/spare/flow/bpe_spare.def"
gds = "build/spare/flow/bpe_spare.gds"

# The models follow the kit's datasheets, check their pin rules and take a stuck cell for the
# BIST fault run. Every run also passes with the kit's own models.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/spare/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["build/spare/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS WITHOUT A LOCKED BUDGET
[[timing.port]]
name = "mbist_en"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "res_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 39.6]
output_pct = [0.0, 39.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, released through two-stage synchronizers in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the ports during scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req", "u_ring_core.cmd_ack"]
reason = "four-phase request and acknowledge levels between clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_opcode", "u_ring.cmd_mask", "u_ring.cmd_addr", "u_ring.cmd_data", "u_ring_core.rsp_data"]
reason = "held data, stable while the request or acknowledge that qualifies it is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]"]
reason = "the interface specification reserves these bits of the hit word and the track record, and the block ignores them"

[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "the interface specification gives these bits of the result word as 0"

# POWER VIRUS
# The window leaves out the table loading through the ring at the start of the run.
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# RELEASE 1.1
# The spares and their tie cells take the prefix spare_, and are the only cells and nets that the
# netlist may add. The spare flip-flops are new registers, so the clock tree lists them too,
# though their clocks are tied low.
[frozen]
start = "build/eco/flow/bpe_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "netlist"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells, with their tie cells, to release 1.1's routed database and changes nothing else"

# SIZE OF THE INSERTION
# Set from the plan: 62 clusters with 70 full mixes of 24 cells and 552 tie cells, 2,232 cells.
# Sign-off counts each mix's spare flip-flop as a change of the clock tree and not as an added
# cell, so 2,162 are added cells. Each tie cell drives one new net, and the router may also move
# the 529 nets whose Metal2 runs over a new cell. No cell of release 1.1 may move, change size or go.
[[goal]]
figure = "cells_added"
min = 2162
max = 2162

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1081

# PLANTED FAULTS
# The patched testbench's reset run must still fail on release 1.0's BIST pin register, and its
# coupled-cell BIST run must fail with every histogram's BIST read clock inverted.
[[fault]]
patch = "tests/faults/r23_unfixed.patch"
build = "make spare-src"
fails = "bench:run/test=mbist_reset"

[[fault]]
patch = "tests/faults/b_bist_clk_inverted.patch"
build = "make spare-src"
fails = "bench:run/test=mbist_fault,sram_fault=g_lane_5_.u_lane.u_hist,sram_fault_word=140,sram_fault_bit=6,sram_fault_"
