set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(RESET_TREE_TCL)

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

# gated branches and the register tree
# the gates and the srams leave the clk net before the tree is built, so that the main tree
# serves the registers alone and flow/clock_balance.tcl grafts them back at the depth that
# matches their registers. Left on the net, the stock builder gives them a tree of their own
# behind chains of delay buffers. The gated nets are named as roots in the same call, since a
# second call in one session fails its characterization (CTS-0065).
set roots {clk axi_clk}
foreach gate $gates {
  lappend roots [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $roots " "]}"

set ::clock_grafts {}
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  lappend ::clock_grafts [list gate $iterm [$iterm getNet]]
  $iterm disconnect
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk0]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 924 "[$inst getName] has no clock on clk0"
  }
  lappend ::clock_grafts [list macro $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock pins held back from the main tree: [llength $::clock_grafts]"
