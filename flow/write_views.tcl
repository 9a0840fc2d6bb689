foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# TIMING VIEW
# One corner in each session, so that every view keeps its own corner's clock-to-output.
write_timing_model -library_name bpe_$::env(CORNER) -cell_name bpe $::env(VIEW_DIR)/bpe_$::env(CORNER).lib

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bpe.lef
}
