# ECO STAGES
# Settings of the stages that change a routed database: release 1.1's patch and release 1.2's
# spare cells. The layers and fill cells are those of the flow's own routing and fill.
ECO_MIN_ROUTING_LAYER = Metal2
ECO_MAX_ROUTING_LAYER = Metal5
ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Hold margin of the patch's repair at the fast corner
ECO_PATCH_HOLD_MARGIN = 0.02
