# TREE TIMING
# Port budgets count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again before any repair. The flow has dropped SDC_FILE here.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
