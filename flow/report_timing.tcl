foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# PLACED TIMING, SLOW CORNER
puts "placed design, slow corner (1.08 V, 125 C), parasitics estimated from placement"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
