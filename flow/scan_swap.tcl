source [file join [file dirname [info script]] scan_clock.tcl]

# SCAN TWINS
# Every flip-flop (sg13g2_df*) becomes its scan twin (sg13g2_sdf*), with the same pins
# plus SCD and SCE. The two masters differ in pin count, so the instance is made anew
# under its old name. SCE joins scan_en now, and SCD stays open until the chains are
# stitched after global placement. This runs before the grid, because the flow's own
# scan replacement crashes on this kit once the grid is built.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match *_df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set domains [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_df} $master {_sdf}]]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "Flip-flop $name ($master) has no scan twin."
  }
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $links {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr domains [expr {$clock eq "" ? "unclocked" : $clock}]
}

dict for {clock count} $domains {
  utl::info FLW 922 "Scan flops on $clock: $count"
}
if {[dict exists $domains unclocked]} {
  utl::error FLW 923 "[dict get $domains unclocked] flip-flops trace back to no clock port."
}
