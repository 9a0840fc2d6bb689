foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

set block [ord::get_db_block]
set facts [open $::env(FACTS) w]
puts $facts "units [$block getDefUnits]"
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set occupied {}
proc occupy {layer} {
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set ::occupied [$layer getName] 1
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      occupy [$box getTechLayer]
      puts $facts "pin [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $facts "inst [$inst getName] [$master getName] [$master getType]"
  dict set masters [$master getName] $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $facts "conn [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach master [dict values $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        occupy [$box getTechLayer]
      }
    }
  }
  foreach box [$master getObstructions] {
    occupy [$box getTechLayer]
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  puts $facts "net [$net getName] [$net getSigType] [expr {$wire ne "NULL"}] [llength [$net getITerms]] [llength [$net getBTerms]]"
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        occupy [$decoder getLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      occupy [$box getTechLayer]
    }
  }
}
foreach layer [lsort [dict keys $occupied]] {
  puts $facts "layer $layer"
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      puts $facts "clock [get_full_name $source]"
    }
  }
}

# A port reaches a check if a path from it ends at a register or macro, and an output if one ends at
# an output port; an output is reached if a path ends at it.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set kinds {}
  if {[get_property $port direction] eq "input"} {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        lappend kinds out
      } else {
        lappend kinds check
      }
    }
  } elseif {[llength [find_timing_paths -to $port -path_delay max]]} {
    lappend kinds out
  }
  puts $facts "reach $name [expr {[llength $kinds] ? [lsort -unique $kinds] : "-"}]"
}
close $facts
puts "dump_database: facts of [llength [$block getInsts]] instances and [llength [$block getNets]] nets in $::env(FACTS)"
