# extraction of a routed database in a session of its own, because extract_parasitics
# drops the router's min-area patches from the database it runs in; the rules and via
# resistances are those that sign-off uses
# env: ECO_EXTRACT_ODB (input), ECO_EXTRACT_DIR (writes slow.spef and fast.spef)
read_db $::env(ECO_EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $::env(ECO_EXTRACT_DIR)/$corner.spef
}
puts "eco_extract: done"
