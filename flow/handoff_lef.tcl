read_db $::env(HANDOFF_ODB)

# routing layers are blocked whole over the core, so only the pins are open to the top
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
