source $::env(FLOORPLAN_GEOMETRY)

# PINS BY EDGE
# Ports are spread evenly over their segment in the listed order, bits from 0 up, and
# take turns over the segment's layers. place_pin fixes them, so the flow's later pin
# placement leaves them where they are.
set block [ord::get_db_block]
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
foreach segment $pin_segments {
  lassign $segment edge low high layers names
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name || [regexp "^[string map {[ \\[} $name]\\\[\\d+\\\]\$" $port]} {
        lappend bits $port
      }
    }
    if {[llength $bits] == 0} {
      utl::error FLW 911 "No port matches $name."
    }
    lappend ports {*}[lsort -dictionary $bits]
  }

  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
