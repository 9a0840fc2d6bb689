export DESIGN_NAME = bpe
export PLATFORM = ihp-sg13g2
export POST_FLOORPLAN_TCL = scan_swap.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
