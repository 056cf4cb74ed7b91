read_db $::env(HANDOFF_ODB)

# every layer is blocked over the whole die, so the top reaches only the pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
