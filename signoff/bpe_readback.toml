include = "signoff/bpe.limits.toml"
design = "build/readback/src/design.json"

[files]
synth = "build/readback/synth/bpe.v"
def = "build/readback/flow/bpe_readback.def"
gds = "build/readback/flow/bpe_readback.gds"

# The models follow the kit's datasheets, check their pin rules and take a stuck cell for the
# BIST fault run. Every run also passes with the kit's own models.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/readback/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["build/readback/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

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



# RELEASE 1.4
# A metal-only fix: every cell of release 1.3, fill included, stays as placed, and Metal1 stays as
# drawn but for the Via1 cuts of the rewired pins, whose Metal1 enclosures the layer check counts.
[frozen]
start = "build/metal/flow/bpe_metal.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1"]
except = ["spare_c00_000", "spare_c00_001", "spare_c15_000", "_24879_", "metal_r42_net_1", "metal_r42_net_10", "metal_r42_net_2", "metal_r42_net_3", "metal_r42_net_4", "metal_r42_net_5", "metal_r42_net_6", "metal_r42_net_7", "metal_r42_net_8", "metal_r42_net_9", "metal_r42_net_high_1", "net8739", "net9580", "spare_c00_tie0_l_lo", "spare_c00_tie1_l_lo", "spare_c00_tie6_l_lo", "spare_c15_tie0_l_lo", "u_ring.cmd_req"]
reason = "release 1.4 rewires spare flip-flops and gates of release 1.3's routed database and changes no cell"

# SIZE OF THE FIX
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# PLANTED FAULTS
# The core_reset run must fail with the fix taken out, and the planted faults of the earlier
# releases must still fail their runs.
[[fault]]
patch = "tests/faults/r42_unfixed.patch"
build = "make readback-src"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/f1_unfixed.patch"
build = "make readback-src"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/r23_unfixed.patch"
build = "make readback-src"
fails = "bench:run/test=mbist_reset"

[[fault]]
patch = "tests/faults/b_bist_clk_inverted.patch"
build = "make readback-src"
fails = "bench:run/test=mbist_fault,sram_fault=g_lane_5_.u_lane.u_hist,sram_fault_word=140,sram_fault_bit=6,sram_fault_"
