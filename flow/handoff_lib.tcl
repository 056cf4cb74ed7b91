foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the sdc's loads come after the first read, which times them wrongly until the spef is read again
read_spef $::env(HANDOFF_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $::env(HANDOFF_LIB)
