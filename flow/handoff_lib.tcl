foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the sdc's loads and arrivals are set; reading the parasitics again brings the loads into the net models
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name irc_combiner_$::env(HANDOFF_CORNER) -cell_name irc_combiner $::env(HANDOFF_LIB)
