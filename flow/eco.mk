# ROUTED-DATABASE STAGES
# Settings of the stages that change a routed database: the post-route repair of release 1.0,
# release 1.1's patch and release 1.2's spare cells. The layers and fill cells are those of the
# flow's own routing and fill.
ECO_MIN_ROUTING_LAYER = Metal2
ECO_MAX_ROUTING_LAYER = Metal5
ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Hold margins at the fast corner, of the post-route repair and of the patch's repair
ECO_HOLD_MARGIN = 0.02
ECO_PATCH_HOLD_MARGIN = 0.02
