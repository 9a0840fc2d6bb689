# SPARE CELLS
# Release 1.2's spare cells, as derived in the plan (Spare cells). Every spare and tie cell that the
# stage adds takes the prefix, which the frozen check, the scan check and the floorplan check use.
SPARE_PREFIX = spare_

# One full mix, by cell and count
SPARE_MIX = sg13g2_inv_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_nor3_1:2 sg13g2_a21oi_1:2 \
	sg13g2_o21ai_1:2 sg13g2_nand3_1:1 sg13g2_nor2b_1:1 sg13g2_a221oi_1:1 sg13g2_a22oi_1:1 \
	sg13g2_or2_1:1 sg13g2_xor2_1:1 sg13g2_mux2_1:1 sg13g2_buf_2:2 sg13g2_buf_4:1 \
	sg13g2_sdfrbpq_1:1 sg13g2_tiehi:1

# Every spare input is tied low, eight inputs to a tie cell (the cell library's fanout limit).
SPARE_TIE_CELL = sg13g2_tielo
SPARE_TIE_PIN = L_LO
SPARE_TIE_FANOUT = 8

# REACH
# A register's setup slack at the slow corner, less a reserve, pays for the fix's gate levels and
# for the detour of two wires to the spares and back. The model gate is the slowest of those that
# R23's patch used most, for the gates and for both legs. Beyond the cap its rise transition
# passes 1.2 ns, which the model does not count, so a longer leg needs a spare buffer.
SPARE_RESERVE_NS = 0.1
SPARE_GATE_LEVELS = 2
SPARE_MODEL_GATE = sg13g2_nor3_1
SPARE_REFERENCE_LOAD_PF = 0.0234
SPARE_REFERENCE_SLEW_NS = 0.174
SPARE_CAPACITANCE_SCALE = 1.12
SPARE_REACH_CAP_UM = 300
# Clusters are chosen to cover each register within its reach less the spread of a cluster's cells.
SPARE_SPREAD_UM = 30

# DENSITY
# One full mix for each started share of this many logic cells around a cluster. A lane whose
# region cannot take release 1.1's patch of that lane, with three buffers, gets more mixes in its
# nearest cluster.
SPARE_LOGIC_PER_MIX = 1200
SPARE_LANE_BUFFERS = 3
