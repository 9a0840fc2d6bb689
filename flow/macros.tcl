source $::env(FLOORPLAN_GEOMETRY)

# MACRO ROWS
# Each lane owns one table and one histogram, and its number comes from the instance name.
set kind_of [dict create]
dict for {kind master} $macro_masters {
  dict set kind_of $master $kind
}
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kind_of $master]} {
    continue
  }
  set kind [dict get $kind_of $master]
  set name [$inst getName]
  if {![regexp {lane\w*?[\[_]?(\d+)} [string map {\\ {}} $name] -> lane]} {
    utl::error FLW 901 "Macro $name names no lane."
  }
  if {![dict exists $macro_sites $kind $lane] || [dict exists $placed $kind $lane]} {
    utl::error FLW 902 "Macro $name has no free $kind site for lane $lane."
  }
  lassign [dict get $macro_sites $kind $lane] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $kind $lane $name
}
dict for {kind sites} $macro_sites {
  set found [expr {[dict exists $placed $kind] ? [dict size [dict get $placed $kind]] : 0}]
  if {$found != [dict size $sites]} {
    utl::error FLW 903 "Found $found $kind macros for [dict size $sites] sites."
  }
}

# KEEP-OUTS AT PIN EDGES
foreach region $keepouts {
  create_blockage -region $region
}

# CHANNEL MOUTHS
foreach region $soft_blockages {
  create_blockage -region $region -soft
}

# PASS-THROUGH STAGES
# Fences hold the registers loaded by pt_in (and their clock gate) at the top of channel P,
# and those that drive pt_out at its bottom.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stages [dict create first {} second {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match pt_in_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend stages first [$iterm getInst]
      }
    }
  } elseif {[string match pt_out_* [$bterm getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set flop [$driver getInst]
      dict lappend stages second $flop
      set clock_driver [[$flop findITerm CLK] getNet]
      if {$clock_driver ne "NULL" && [$clock_driver getFirstOutput] ne "NULL"} {
        dict lappend stages second [[$clock_driver getFirstOutput] getInst]
      }
    }
  }
}
dict for {stage insts} $stages {
  set region [odb::dbRegion_create $block passthrough_$stage]
  lassign [lmap value [dict get $passthrough_regions $stage] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region passthrough_$stage]
  foreach inst [lsort -unique $insts] {
    $group addInst $inst
  }
  utl::info FLW 904 "Pass-through $stage stage: [llength [lsort -unique $insts]] cells fenced"
}
