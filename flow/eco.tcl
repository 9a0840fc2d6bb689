# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ROUTED_DB)
source $::env(RC_SCRIPT)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Slack and electrical misses, printed before the repair.
foreach corner {slow fast} {
  puts [format "before, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
source [file join [file dirname [info script]] global_route.tcl]
remove_fillers
set block [ord::get_db_block]
set routed_cells [$block getInsts]
set masters [dict create]
foreach inst $routed_cells {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only misses are repaired, with no setup margin. Hold is repaired below a small margin for the
# difference between this extraction and sign-off's, and ends that meet it are left alone.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Only new and resized cells move, so the routing of the rest stays as it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts [format "cells: %d before the repair, %d after" [llength $routed_cells] [llength [$block getInsts]]]
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

# ROUTE
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(ECO_ANTENNAS)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# Slack after the repair is read from a new extraction, one corner a session, by the next step.
write_db $::env(ECO_DB)
