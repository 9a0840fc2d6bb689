# PORT BUFFERS
# The flow buffers ports before global placement, so the scan ports, joined to their chains
# after it, got none, and neither did scan_en, which is under case analysis in func. Each port
# that meets logic directly gets a buffer here, ahead of the tree and the timing repairs.
set block [ord::get_db_block]
set buffer_cell sg13g2_buf_1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }

  # Antenna diodes are no loads.
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }

  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads] || ([llength $loads] == 1 && [is_buffer [lindex $loads 0]])} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    # Tie cells drive the constant outputs.
    if {$driver eq "NULL" || [string match *tie* [[$driver getMaster] getName]]} {
      continue
    }
    if {![llength $loads] && [is_buffer $driver]} {
      continue
    }
    insert_buffer -load_pins [get_ports $name] -buffer_cell $buffer_cell -buffer_name port_buffer
  } else {
    continue
  }
  lappend buffered $name
}
utl::info FLW 951 "Port buffers added: [llength $buffered] ([join [lrange $buffered 0 9] {, }])"
