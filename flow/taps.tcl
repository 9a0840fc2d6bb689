source $::env(FLOORPLAN_GEOMETRY)

# SUPPLY TAPS
# The block's only supply pins: a VDD and a VSS pin side by side on each tap strap, from
# the core edge to the die edge, three on the north edge and two on the south. The grid
# ends its straps at their last via, so each tap strap is drawn on from that end to the
# die edge under its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer TopMetal1]
lassign [lmap value $die_area {expr {round($value * $dbu)}}] die_left die_bottom die_right die_top
lassign [lmap value $core_area {expr {round($value * $dbu)}}] core_left core_bottom core_right core_top

set terminals [dict create]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  dict set terminals $name [list $net $bterm]
}

set count 0
foreach strap $top_straps {
  lassign $strap left width tap
  if {$tap eq "-"} {
    continue
  }
  set x [expr {round($left * $dbu)}]
  foreach name {VDD VSS} {
    lassign [dict get $terminals $name] net bterm
    set right [expr {$x + round($width * $dbu)}]
    set swire [lindex [$net getSWires] 0]

    # Nearest end of the grid's own strap under the pin.
    set reach [expr {$tap eq "north" ? $core_bottom : $core_top}]
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box xMin] > $x || [$box xMax] < $right} {
        continue
      }
      set reach [expr {$tap eq "north" ? max($reach, [$box yMax]) : min($reach, [$box yMin])}]
    }
    if {$tap eq "north"} {
      odb::dbSBox_create $swire $layer $x [expr {$reach - $dbu}] $right $die_top STRIPE
      set pin [list $x $core_top $right $die_top]
    } else {
      odb::dbSBox_create $swire $layer $x $die_bottom $right [expr {$reach + $dbu}] STRIPE
      set pin [list $x $die_bottom $right $core_bottom]
    }

    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin
    $bpin setPlacementStatus FIRM
    set x [expr {$right + round($pair_gap * $dbu)}]
    incr count
  }
}
utl::info FLW 941 "Supply taps: $count pins on TopMetal1"
