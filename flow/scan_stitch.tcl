source [file join [file dirname [info script]] scan_clock.tcl]

# CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops. A synchronizer's first
# stage (the register meta of both synchronizer wrappers) is stitched straight into its own
# second stage, so its output gains no load and no chain ends on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set row_height [expr {40 * $dbu}]
set first_stage_pattern {*.meta$*}

set members [dict create clk {} ring_clk {}]
set first_stages 0
set follower [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $members $clock]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock'."
  }
  if {[string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 932 "Synchronizer stage [$inst getName] drives [llength $loads] flops."
    }
    incr first_stages
    dict set follower [lindex $loads 0] $inst
    continue
  }
  dict lappend members $clock $inst
}

# Serpentine order in rows of 40 um, west to east and back, from north to south.
proc scan_order {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $row_height)}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Vertical stripes of equal count for the clk chains.
set by_x [lsort -integer -index 0 [lmap inst [dict get $members clk] {
  list [lindex [$inst getLocation] 0] $inst
}]]
set chains {}
set size [expr {double([llength $by_x]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $by_x [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
  lappend chains [scan_order [lmap entry $stripe {lindex $entry 1}] $row_height]
}
lappend chains [scan_order [dict get $members ring_clk] $row_height]

# STITCH
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  foreach inst [lindex $chains $chain] {
    foreach stage [list [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}] $inst] {
      if {$stage eq ""} {
        continue
      }
      [$stage findITerm SCD] connect $net
      set q [$stage findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[incr length]"]
        $q connect $net
      } else {
        incr length
      }
    }
  }

  # The port was tied low until now.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths $length
}
utl::info FLW 933 "Scan chains stitched, lengths [join $lengths {, }],\
  $first_stages synchronizer first stages followed by their second"
