# The derivative's release 1.1: the six-lane derivative with the ring fixes of releases 1.3 and 1.4
# (R40, R42) in its RTL, laid out anew by the derivative's flow and settings. `make bpe6-ring-src`
# builds its copy of the RTL, testbench and design.json in build/bpe6_ring/src, with the patches of
# the derivative, the two fixes, eco/bpe6_ring/tb.patch and the run of a short core reset. Limits,
# modes, constraints by mode, crossings and structure entries are those of the derivative's
# release 1.0; each difference gives its reason below.
include = "signoff/bpe6.limits.toml"
# The release's copy of design.json, with LANES = 6 in its RTL and testbench, its flow settings
# and its claimed throughput of 1,600 cycles.
design = "build/bpe6_ring/src/design.json"

# Its own synthesis and layout, whose last stage adds the spare cells.
[files]
synth = "build/bpe6_ring/synth/bpe.v"
def = "build/bpe6_ring/spare/flow/bpe_spare.def"
gds = "build/bpe6_ring/spare/flow/bpe_spare.gds"

# The models follow the kit's datasheets, check their pin rules and take a stuck cell for the
# BIST fault run. Every run also passes with the kit's own models.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/bpe6_ring/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["build/bpe6_ring/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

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

# Difference: at 6 lanes the table index takes dir_bin[1:0] alone, so the top bit of the direction
# bin (trk_data[54]) is not read, as the interface specification states for 6 and 7 lanes.
[[allow]]
what = "unread_input"
names = ["trk_data[54]"]
reason = "at 6 lanes the table index is {dir_bin[1:0], column, s[1:0]}, so dir_bin[2] of the track record is ignored"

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

# OUTLINE
# The derivative's outline, a die of 1850.88 x 1542.24 um (2,854,501 um2), is held by the
# die-area goal of its locked limits (2.82 to 2.86 mm2), so the configuration has no goal of its own.

# INTERFACE OF RELEASE 1.0
# A new layout, so cells, wires and the clock tree are new, but the ports, their pins and order and
# the outline must stay those of the derivative's release 1.0, which the chip has placed.
[frozen]
start = "build/bpe6/spare/flow/bpe_spare.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative's release 1.1 replaces release 1.0 in a chip whose floorplan holds release 1.0's pins and outline"

# PLANTED FAULTS
# Each run that covers a fix of this release must fail with that fix taken out, and the planted
# faults of the eight-lane releases must fail their runs here too.
[[fault]]
patch = "tests/faults/f1_unfixed.patch"
build = "make bpe6-ring-src"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/r42_unfixed.patch"
build = "make bpe6-ring-src"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/collision_unguarded.patch"
build = "make bpe6-ring-src"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r23_unfixed.patch"
build = "make bpe6-ring-src"
fails = "bench:run/test=mbist_reset"

[[fault]]
patch = "tests/faults/b_bist_clk_inverted.patch"
build = "make bpe6-ring-src"
fails = "bench:run/test=mbist_fault,sram_fault=g_lane_5_.u_lane.u_hist,sram_fault_word=140,sram_fault_bit=6,sram_fault_"
