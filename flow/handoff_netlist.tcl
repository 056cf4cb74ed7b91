read_db $::env(HANDOFF_ODB)

# with physical cells
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_VERILOG)

# without taps, fill, decap and diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
