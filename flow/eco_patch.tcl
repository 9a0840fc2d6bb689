# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(RELEASED_DB)
source $::env(RC_SCRIPT)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# RELEASED PLACEMENT
# Every instance of the release is held where it is. Fill cells are taken out to free the sites
# for the new cells, and the rows are filled again at the end.
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set released_count [dict size $released]

source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# PATCH
# Lines of the patch: cell NAME MASTER NEAR, net NAME, connect INST PIN NET, reconnect INST PIN NET.
# A new cell starts on the origin of the register that it feeds, and the legalizer moves it to
# the nearest free sites.
set touched [dict create]
set new_cells {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind first second third
  switch $kind {
    cell {
      set master [$db findMaster $second]
      set near [$block findInst $third]
      if {$master eq "NULL" || $near eq "NULL"} {
        error "eco: cannot place $first ($second near $third)"
      }
      set inst [odb::dbInst_create $block $master $first]
      $inst setLocation {*}[$near getLocation]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    net {
      odb::dbNet_create $block $first
    }
    connect - reconnect {
      set inst [$block findInst $first]
      set net [$block findNet $third]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot connect $first/$second to $third"
      }
      set iterm [$inst findITerm $second]
      if {$kind eq "reconnect"} {
        set old [$iterm getNet]
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $third 1
    }
    default {
      error "eco: unknown patch line '$line'"
    }
  }
}
close $file
global_connect
puts "patch: [llength $new_cells] cells added, [dict size $touched] nets touched"

# REPAIR
# Slew, capacitance, fanout, setup and hold misses are repaired on the new cells and nets alone:
# the released cells are kept as they are.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "before repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# PLACEMENT
# The released cells are locked, so only the new ones move.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch false
  }
}
check_placement -verbose

# Nothing of the release may have moved, changed size or gone.
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    continue
  }
  incr kept
  if {[dict get $released $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "moved or resized: $name"
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - $kept}]
puts "cells: $released_count released, [expr {$released_count - $kept}] removed, $moved moved or resized, $added added"
if {$moved > 0 || $kept != $released_count} {
  error "eco: released cells moved, changed or were removed"
}

# ROUTE
# Every net with a new or moved pin loses its wires and is routed again.
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets: $rerouted touched and routed again"
set file [open $::env(ECO_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(ECO_ANTENNAS)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
