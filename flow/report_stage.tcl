foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(RC_SCRIPT)

# PARASITICS
# Routed wires are extracted and their capacitance is scaled to the corner (flow/timing.mk),
# the spread of the kit's other rule sets, as sign-off does with the nominal rules.
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(SPEF)
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $::env(CAPACITANCE_SCALE) PF"] $text]
  close $file
  read_spef $spef
  set source "extracted, capacitance x $::env(CAPACITANCE_SCALE)"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# SLACK
puts "$::env(STAGE), func, $::env(CORNER) corner, propagated clocks, parasitics $source"
puts [format "setup WNS %8.3f ns" [expr {min(0, [sta::worst_slack -max])}]]
puts [format "setup TNS %8.3f ns" [sta::total_negative_slack -max]]
puts [format "worst setup slack %8.3f ns" [sta::worst_slack -max]]
puts [format "worst hold slack  %8.3f ns" [sta::worst_slack -min]]
puts [format "hold TNS  %8.3f ns" [sta::total_negative_slack -min]]

# CLOCK ARRIVALS
# Each pin counts midway between its early and late arrival, as the clock checks of sign-off
# take it. Clock gates are left out, and the SRAM clock pins are measured against the mean
# of the registers.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set arrival [expr {($early + $late) / 2}]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    puts "$clock: no register is reached"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts [format "%s skew %.3f ns over %d registers, arrivals %.3f to %.3f ns, mean %.3f ns" \
    $clock [expr {$high - $low}] [llength $registers] $low $high $mean]
  if {[llength $macros]} {
    puts [format "%s SRAM clock pins %.3f to %+.3f ns from the mean, %d pins" $clock \
      [expr {[tcl::mathfunc::min {*}$macros] - $mean}] [expr {[tcl::mathfunc::max {*}$macros] - $mean}] \
      [llength $macros]]
  }
}

report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
