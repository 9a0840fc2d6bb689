foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# LEAVES WITH NEW SINKS
# Every sink of each leaf net that took a new flip-flop, with the leaf's spread of arrivals.
set block [ord::get_db_block]
foreach name $::env(LEAF_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "leaf: no net $name"
    exit 1
  }
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  puts [format "leaf %s, %s corner: %d sinks, spread %.3f ns" $name $::env(CORNER) [llength $arrivals] \
    [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]
  foreach item $arrivals {
    puts [format "  %.3f ns %s" [lindex $item 1] [lindex $item 0]]
  }
}
