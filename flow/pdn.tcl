source $::env(FLOORPLAN_GEOMETRY)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set core_left [lindex $core_area 0]
set core_bottom [lindex $core_area 1]

# TopMetal1 pairs, wider at the taps.
foreach strap $top_straps {
  lassign $strap left width tap
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $pair_gap \
    -pitch [expr {2 * (2 * $width + $pair_gap)}] -offset [expr {$left + $width / 2 - $core_left}] \
    -number_of_straps 1 -starts_with POWER
}

# Metal5 straps run along the SRAM rows only, across the whole width, so that they spread
# current sideways from taps that sit over a channel. The spine and bands keep Metal5 for
# signals. Each strap lies on a Metal1 rail of its own net (VDD rails are 7.56 um apart,
# one row above the VSS rails), so that the rail via stacks in the channels never meet a
# strap of the other net.
set row_height 3.78
set metal5_width 3.0
set metal5_pitch [expr {4 * $row_height}]
foreach row $macro_rows {
  lassign $row low high
  set low [expr {$low - $core_bottom + $metal5_width}]
  set high [expr {$high - $core_bottom - $metal5_width - $row_height}]
  set first [expr {$row_height * (2 * ceil(($low - $row_height) / (2 * $row_height)) + 1)}]
  add_pdn_stripe -grid core -layer Metal5 -width $metal5_width \
    -spacing [expr {$row_height - $metal5_width}] -pitch $metal5_pitch -offset $first \
    -number_of_straps [expr {int(($high - $first) / $metal5_pitch) + 1}] -starts_with POWER
}

# Metal1 rails join TopMetal1 by via stacks, kept narrow so that they block few signal tracks
# under the wide straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4

# SRAM PINS
# The Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of every SRAM.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
