set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock gates at the centroid of their registers
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  utl::error FLW 921 "no clock gate found"
}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    utl::error FLW 922 "[$gate getName] drives no gated clock"
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} {
    utl::error FLW 923 "[$gate getName] clocks no register"
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  puts [format "clock gate %s: %d registers, moved %.0f um" [$gate getName] $sinks \
    [expr {hypot($sum_x / $sinks - $old_x, $sum_y / $sinks - $old_y) / [$block getDbUnitsPerMicron]}]]
}

detailed_placement
check_placement
