set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set sinks [concat $sinks [clock_sinks [$output getNet]]]
    } else {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}

# root buffers at the clock pins
# the tree builder puts its root at the centroid and builds nothing behind a buffer, so the
# buffer that drives the long wire from the pin is added once the tree is built.
# insert_buffer numbers buffers and nets from one counter, so the two get prefixes of their
# own: a cell and a net of one name stop the netlist reader of sign-off (run clean-46).
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "no connected $port pin"
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set buffer [insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name ${port}_root_buf -net_name ${port}_root_net]
  set root($port) [sta::sta_to_db_inst $buffer]
  set root_cell($port) $buffer
}
# supplies first: global_connect skips a dont_touch cell (ODB-0383), which left the roots'
# supply pins on no net in run clean-46
global_connect
foreach port {clk axi_clk} {
  set_dont_touch $root_cell($port)
}
detailed_placement
foreach port {clk axi_clk} {
  $root($port) setPlacementStatus FIRM
}
estimate_parasitics -placement

# tree nets of a clock, below its root buffer
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set nets [concat $nets [tree_nets [$output getNet]]]
    }
  }
  return $nets
}

# candidate nets for a pin, nearest first, within a radius
proc near_nets {iterm nets radius} {
  lassign [$iterm getAvgXY] - x y
  set found {}
  foreach net $nets {
    set distance 1e12
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] - ox oy
      set distance [expr {min($distance, (abs($ox - $x) + abs($oy - $y)) / double($::dbu))}]
    }
    if {$distance <= $radius} {
      lappend found [list $net $distance]
    }
  }
  return [lsort -real -index 1 $found]
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta_pin $iterm] arrival_max_rise]
    }
  }
  return 0.0
}

# a pin goes on the tree net that leaves its sinks closest to the target
# candidates are ranked on the driver's arrival plus 0.3 ns/mm of wire, about a met3 wire at
# ss, with 0.8 ns/mm more as a penalty, since a long stub slows the net's own registers and
# adds slew at their clock pins; the best three are tried on the tree and measured. A net
# that already carries an sram takes no second one.
proc graft {iterm sinks nets target_proc offset} {
  set ranked {}
  foreach candidate [near_nets $iterm $nets 800] {
    lassign $candidate net distance
    if {[dict exists $::macro_nets $net]} continue
    set estimate [expr {[driver_arrival $net] + 0.0003 * $distance + $offset}]
    lappend ranked [list $net [expr {abs($estimate - [$target_proc]) + 0.0008 * $distance}] $distance]
  }
  if {![llength $ranked]} {
    utl::error FLW 940 "no clock tree net within 800 um of [[$iterm getInst] getName]"
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 2] {
    lassign $candidate net - distance
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    estimate_parasitics -placement
    set error [expr {[mean_latency $sinks] - [$target_proc]}]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $net $error $distance]
    }
  }
  lassign $best net error distance
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
  }
  return $best
}

set flops {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend flops $pin
}
set ::ungated $flops
if {![llength $::ungated]} {
  utl::error FLW 933 "no ungated clk register found"
}
proc ungated_mean {} {
  return [mean_latency $::ungated]
}
puts [format "ungated clk registers: %d, mean latency %.3f ns" [llength $::ungated] [ungated_mean]]
set nets [tree_nets [[$root(clk) findITerm X] getNet]]

set ::macro_nets [dict create]

# clock gates at the depth of their registers
# the branch behind a gate is measured with the gate on the root net first
set gated {}
foreach graft $::clock_grafts {
  lassign $graft kind iterm
  if {$kind ne "gate"} continue
  set inst [$iterm getInst]
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    utl::error FLW 931 "[$inst getName] clocks no register"
  }
  $iterm connect [lindex $nets 0]
  estimate_parasitics -placement
  set branch [expr {[mean_latency $sinks] - [get_property [sta_pin $iterm] arrival_max_rise]}]
  lassign [graft $iterm $sinks $nets ungated_mean $branch] net error distance
  puts [format "clock gate %s: branch %.3f ns, on %s %.0f um away, registers %+.3f ns from the ungated mean" \
    [$inst getName] $branch [$net getName] $distance $error]
  set gated [concat $gated $sinks]
}
set registers [dict create]
foreach pin [concat $::ungated $gated] {
  dict set registers [get_full_name [$pin instance]] $pin
}

# sram clock pins against the registers that drive and capture their data
proc exchange_mean {} {
  return [mean_latency $::exchange]
}
set macros 0
foreach graft $::clock_grafts {
  lassign $graft kind clock
  if {$kind ne "macro"} continue
  set inst [$clock getInst]
  set names [dict create]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[string match clk* [get_property $pin lib_pin_name]]} continue
    foreach cell [get_fanin -to $pin -startpoints_only -flat -only_cells] {
      dict set names [get_full_name $cell] 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach cell [get_fanout -from $pin -endpoints_only -flat -only_cells] {
      dict set names [get_full_name $cell] 1
    }
  }
  set ::exchange {}
  foreach name [dict keys $names] {
    if {[dict exists $registers $name]} {
      lappend ::exchange [dict get $registers $name]
    }
  }
  if {![llength $::exchange]} {
    utl::error FLW 936 "no clk register exchanges data with [$inst getName]"
  }
  lassign [graft $clock [list [sta_pin $clock]] $nets exchange_mean 0.0] net error distance
  dict set ::macro_nets $net 1
  puts [format "sram %s: on %s %.0f um away, clk0 %+.3f ns from its registers" \
    [$inst getName] [$net getName] $distance $error]
  incr macros
}
puts "sram clock pins grafted: $macros"
