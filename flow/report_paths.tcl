foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# PATHS THROUGH THE FIX
foreach pin $::env(REPORT_PINS) {
  puts "through $pin, $::env(CORNER) corner"
  report_checks -through [get_pins $pin] -path_delay max -fields {slew cap} -digits 3
  report_checks -through [get_pins $pin] -path_delay min -format end -digits 3
}
