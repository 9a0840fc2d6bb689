# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(START_DB)
source $::env(RC_SCRIPT)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START PLACEMENT
# Fill is taken out to free the sites, and every cell of the start database is locked, so that
# only the spares move while they are legalized.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}

source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# FENCES
# A spare inside a fence joins the fence's group, or the legalizer moves it out.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# SPARES
# Lines of the plan: cell NAME MASTER X Y ORIENT (lower left in um, in a free run of its row),
# net NAME, connect INST PIN NET.
set spares {}
set tie_nets {}
set file [open $::env(SPARE_PLAN)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind first second third fourth fifth
  switch $kind {
    cell {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "spare: no master $second for $first"
      }
      set inst [odb::dbInst_create $block $master $first]
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $fifth]
      $inst setLocation [expr {round($third * $dbu)}] [expr {round($fourth * $dbu)}]
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          $group addInst $inst
        }
      }
      lappend spares [list $inst [$inst getLocation]]
    }
    net {
      odb::dbNet_create $block $first
      lappend tie_nets $first
    }
    connect {
      set inst [$block findInst $first]
      set net [$block findNet $third]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "spare: cannot connect $first/$second to $third"
      }
      [$inst findITerm $second] connect $net
    }
    default {
      error "spare: unknown plan line '$line'"
    }
  }
}
close $file
global_connect
puts "spares: [llength $spares] cells, [llength $tie_nets] tie nets"

# LEGALIZE
# The plan puts every spare into free sites, so the legalizer only confirms it.
detailed_placement
set shifted 0
foreach spare $spares {
  lassign $spare inst location
  if {[$inst getLocation] ne $location} {
    incr shifted
  }
}
puts "spares: $shifted moved by the legalizer"
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus PLACED
  } else {
    $inst setDoNotTouch true
  }
}
check_placement -verbose

set kept 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    incr kept
    if {[dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      puts "moved or resized: $name"
      incr changed
    }
  }
}
puts "cells: [dict size $start] in the start database, [expr {[dict size $start] - $kept}] removed, $changed moved or resized"
if {$changed > 0 || $kept != [dict size $start]} {
  error "spare: cells of the start database moved, changed or were removed"
}

# ROUTE
# Only the tie nets are new, so they are the only nets that the incremental route takes.
set file [open $::env(SPARE_NETS) w]
puts $file [join [lsort $tie_nets] \n]
close $file
global_route -end_incremental -congestion_report_file $::env(SPARE_CONGESTION)
detailed_route -output_drc $::env(SPARE_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(SPARE_ANTENNAS)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach corner {slow fast} {
  estimate_parasitics -global_routing
  puts [format "after insertion, %s corner (global-route estimate): setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $::env(SPARE_DB)
