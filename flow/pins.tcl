# edges from the placed srams: the band lies between the two rows, the gaps between their pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
set gap_west [$die xMin]
set gap_east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  if {[$box xMax] < $centre} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  } else {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set band "[um $band_bottom]-[um $band_top]"
set gap "[um $gap_west]-[um $gap_east]"

# samples west, soft bits east, both on the band
set_io_pin_constraint -region left:$band -pin_names [port_names smp_*]
set_io_pin_constraint -region right:$band -pin_names [port_names sb_*]

# axi in the north gap
set_io_pin_constraint -region top:$gap -pin_names [port_names {s_axi_* axi_clk axi_rst_n}]

# clock, reset and scan in the south gap
set_io_pin_constraint -region bottom:$gap -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]
