read_db $::env(HANDOFF_ODB)

# via resistance
# the rules hold none and the flow's set_layer_rc left its own in the database, so the kit's ohms a cut go in first
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
if {![file exists $::env(HANDOFF_SPEF)]} {
  error "no routed net to extract"
}
