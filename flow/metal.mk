# METAL-ONLY FIX
# Release 1.3 rewires release 1.2's spare cells. The new nets take the prefix, and every leg is held
# to the plan's reach cap (SPARE_REACH_CAP_UM), with spare buffers as repeaters on a longer one.
METAL_NET_PREFIX = metal_f1_net

# Pins whose paths the timing report gives in full: the fixed register's D and the start of the leg
METAL_REPORT_PINS = u_ring.ring_out_valid$$_DFF_PN0_/D u_ring.framing$$_DFFE_PN0P_/D spare_c05_049/A
