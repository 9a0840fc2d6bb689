foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(START_DB)
source $::env(RC_SCRIPT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# SETUP SLACK BY REGISTER
# The worst of each flip-flop's data pins, D and the scan input; INF where no path ends.
set file [open $::env(SLACK_REPORT) w]
foreach pin [all_registers -data_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/(D|SCD)$} $name -> register]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![info exists worst($register)] || ($slack ne "INF" && ($worst($register) eq "INF" || $slack < $worst($register)))} {
    set worst($register) $slack
  }
}
foreach register [lsort [array names worst]] {
  puts $file "$register $worst($register)"
}
close $file
puts "registers: [array size worst] with setup slack, worst [sta::worst_slack -max] ns"
