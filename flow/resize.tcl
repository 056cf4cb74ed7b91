# repair_design skips nets under case analysis, and test_mode runs from the south gap to the
# reset synchronizers; free it for this repair only, since later stages read the sdc again
unset_case_analysis [get_ports test_mode]

# port buffers beside their ports: the placer puts a buffer anywhere along its two-pin net,
# and in run clean-46 the sb_* output buffers stood up to 2.1 mm from their pins, whose wires
# then read up to 1.63 ns of slew after routing, past what repair sees on its estimates.
# At the port, the boundary wire is short and repair buffers the wire inside instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($px - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $inst setLocation $x $y
  incr moved
}
if {$moved == 0} {
  utl::error FLW 912 "no port buffer found to place at its port"
}
puts "port buffers placed at their ports: $moved"

# sram inputs: the macro's timing tables end at 0.04 ns of input slew, so every address,
# control and data pin gets its own strong buffer just outside the halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_HALO_UM) + 1.0) * $dbu)}]
set drivers 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$iterm getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} continue
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 910 "[get_full_name $pin] is not connected"
  }

  # port 1's address and the write mask are tied, and a constant needs no driver
  set tied 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue

  # nearest macro side that faces the core, the outer one excluded
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] - x y
  set sides [dict create \
    west [list [expr {[$box xMin] - $halo}] $y [expr {$x - [$box xMin]}]] \
    east [list [expr {[$box xMax] + $halo}] $y [expr {[$box xMax] - $x}]] \
    south [list $x [expr {[$box yMin] - $halo}] [expr {$y - [$box yMin]}]] \
    north [list $x [expr {[$box yMax] + $halo}] [expr {[$box yMax] - $y}]]]
  dict unset sides [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  set best ""
  dict for {side point} $sides {
    if {$best eq "" || [lindex $point 2] < [lindex $best 2]} {
      set best $point
    }
  }
  lassign $best bx by

  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $pin \
    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
    -buffer_name sram_drive_$drivers -net_name sram_drive_net_$drivers
  incr drivers
}
if {$drivers != 8 * 42} {
  utl::error FLW 911 "$drivers sram input buffers, expected [expr {8 * 42}]"
}
# the nets, not the buffers, are kept, so that repair can still buffer each buffer's input
set_dont_touch [get_nets sram_drive_net_*]
puts "sram inputs: $drivers buffers"
