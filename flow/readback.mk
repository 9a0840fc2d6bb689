# METAL-ONLY FIX
# Release 1.4 rewires spare cells of release 1.3's final database. New nets take the prefix, and the
# patch may use only the cells of the spare mix. The search for one net that serves many changed
# registers (a write enable) reaches back twelve gate levels, which spans the enable's buffer tree.
READBACK_PREFIX = metal_r42
READBACK_NET_PREFIX = metal_r42_net
READBACK_RECTIFY_DEPTH = 12
