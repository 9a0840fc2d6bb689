foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# An endpoint that no constraint times fails the flow here, before anything is built on it.
if {![check_setup -unconstrained_endpoints -verbose]} {
  puts "check_placed: unconstrained endpoints"
  incr faults
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check_placed: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check_placed: macro $name is off the manufacturing grid"
    incr faults
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "check_placed: illegal placement: $message"
  incr faults
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each net must be one piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check_placed: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_placed: supply net $net: $message"
    incr faults
  }
}

if {$faults} {
  error "check_placed: $faults faults in the placed design"
}
puts "check_placed: constraints, macros and supplies are clean"
