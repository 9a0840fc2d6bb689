proc fail {message} {
  puts "check_skew: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# INPUTS
foreach name {SIGNOFF_RUN CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out_dir $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set limit_ns [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]
set sdc [need [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

# The SRAM kit has no fast view at -40 C, so its -55 C view stands in, as in sign-off timing.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  fail "unknown corner $corner"
}

# DESIGN
read_db [need $out_dir/layout/final.odb]

read_liberty [need $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
foreach macro $macros {
  read_liberty [need $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib]
}

read_spef [need $out_dir/parasitics/$corner.spef]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} {
  fail "$sdc defines no clock $clock_name"
}

# SINKS
# The sinks are the flip-flops and both clock pins of each SRAM port. A clock gate's input is a
# node of the tree that always arrives ahead of its own branch, so it is listed but not judged.
set clock_nets [sta::find_all_clk_nets]
set drivers {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}

set arrivals {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
      fail "no timing model for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![get_property [$pin liberty_port] is_clock]} continue
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
    if {[dict exists $drivers [$inst getName]]} {
      set kind gate
    } elseif {[[$inst getMaster] isBlock]} {
      set kind sram
    } else {
      set kind register
    }
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise] $kind]
  }
}
if {![llength $arrivals]} {
  fail "no sink of $clock_name found"
}

# SKEW
set arrivals [lsort -real -index 1 $arrivals]
set sinks [lsearch -all -inline -not -exact -index 2 $arrivals gate]
if {![llength $sinks]} {
  fail "no register or SRAM sink of $clock_name found"
}
lassign [lindex $sinks 0] earliest_pin earliest_ns
lassign [lindex $sinks end] latest_pin latest_ns
set skew_ns [expr {$latest_ns - $earliest_ns}]
set verdict [expr {$skew_ns <= $limit_ns ? "pass" : "FAIL"}]
puts [format "%s %s %s: skew %.3f ns over %d sinks, limit %.3f ns" $verdict $clock_name $corner $skew_ns [llength $sinks] $limit_ns]
puts [format "  latest   %.3f ns %s" $latest_ns $latest_pin]
puts [format "  earliest %.3f ns %s" $earliest_ns $earliest_pin]
foreach kind {register sram gate} {
  set group [lsearch -all -inline -exact -index 2 $arrivals $kind]
  if {[llength $group]} {
    puts [format "  %-8s %4d sinks, %.3f to %.3f ns" $kind [llength $group] [lindex $group 0 1] [lindex $group end 1]]
  }
}
puts "  late arrivals of the rising edge, derates of $sdc, parasitics of $out_dir"
if {$verdict ne "pass"} {
  exit 1
}
