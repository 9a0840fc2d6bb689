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

set block [ord::get_db_block]

# START
# Every cell of the start database, fill included, with its place, orientation and master
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [llength [$block getNets]]

source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# REWIRE
# Lines of the plan: net NAME, connect INST PIN NET, reroute NET. The spares are dont_touch, which
# bars any change of their pins, so a used spare is released for its own connections only.
set created {}
set reroute {}
set used {}
set file [open $::env(METAL_PLAN)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind first second third
  switch $kind {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal: net $first exists already"
      }
      odb::dbNet_create $block $first
      lappend created $first
    }
    connect {
      set inst [$block findInst $first]
      set net [$block findNet $third]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal: cannot connect $first/$second to $third"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        error "metal: $first has no pin $second"
      }
      set locked [$inst isDoNotTouch]
      $inst setDoNotTouch false
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      $inst setDoNotTouch $locked
      if {$locked} {
        lappend used $first
      }
    }
    reroute {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "metal: no net $first to reroute"
      }
      lappend reroute $net
    }
    default {
      error "metal: unknown plan line '$line'"
    }
  }
}
close $file
puts "metal: [llength [lsort -unique $used]] spares rewired, [llength $created] nets created, [llength $reroute] nets rerouted"

foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTE
global_route -end_incremental -congestion_report_file $::env(METAL_CONGESTION)
detailed_route -output_drc $::env(METAL_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(METAL_ANTENNAS)

# BASE LAYERS
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "added: $name"
    incr changed
    continue
  }
  incr kept
  if {[dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "moved or resized: $name"
    incr changed
  }
}
puts "cells: [dict size $start] in the start database, [expr {[dict size $start] - $kept}] removed, $changed added, moved or resized"
if {$changed > 0 || $kept != [dict size $start]} {
  error "metal: the base layers changed"
}

foreach corner {slow fast} {
  estimate_parasitics -global_routing
  puts [format "after rewiring, %s corner (global-route estimate): setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $::env(METAL_DB)
