foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# The antenna diodes stay in the netlist, because the extracted parasitics name their pins as loads.
# Fill cells have no pins and are left out.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(VIEW_DIR)/bpe_final.v
