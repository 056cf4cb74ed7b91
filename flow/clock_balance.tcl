set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::delay_cell sky130_fd_sc_hd__clkbuf_4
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

# clock buffers in series ahead of the loads, until the mean latency of the sinks reaches the target
# the chain grows at the load end, and the delay of the first buffer sets the count of the rest;
# a first buffer that overshoots by more than it gains is taken out again
proc delay_branch {name loads sinks target} {
  set start [mean_latency $sinks]
  set added 0
  lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] - x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set step 0.0
  while {$added < 40} {
    set now [mean_latency $sinks]
    if {$added == 1} {
      set step [expr {$now - $start}]
      if {$now - $target > $target - $start} {
        set input [[$first findITerm A] getNet]
        set output [[$first findITerm X] getNet]
        foreach load $loads {
          set iterm [sta::sta_to_db_pin $load]
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set added 0
        break
      }
    }
    set count [expr {$added == 0 ? 1 : int(floor(($target - $now) / $step + 0.5))}]
    if {$count <= 0 || ($added == 0 && $target - $now < 0.05)} break
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $loads -location $location \
        -buffer_name clock_delay_buf -net_name clock_delay_net]
      if {$added == 0} {
        set first [sta::sta_to_db_inst $buffer]
      }
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock delay %s: %d buffers, %.3f to %.3f ns, target %.3f ns" $name $added $start [mean_latency $sinks] $target]
  return $added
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

# register groups
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      utl::error FLW 931 "[$inst getName] clocks no register"
    }
    lappend gates [list $inst $sinks]
    set gated [concat $gated $sinks]
  }
}
if {![llength $gates]} {
  utl::error FLW 932 "no clock gate found"
}
set gated_names [dict create]
foreach pin $gated {
  dict set gated_names [get_full_name $pin] 1
}
set ungated {}
set registers [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict set registers [get_full_name [$pin instance]] $pin
  if {![dict exists $gated_names [get_full_name $pin]]} {
    lappend ungated $pin
  }
}
if {![llength $ungated]} {
  utl::error FLW 933 "no ungated clk register found"
}
set reference [mean_latency $ungated]
puts [format "ungated clk registers: %d, mean latency %.3f ns" [llength $ungated] $reference]

# clock gates against the ungated registers
foreach gate $gates {
  lassign $gate inst sinks
  set pin [sta_pin [$inst findITerm CLK]]
  if {[mean_latency $sinks] > $reference + 0.05} {
    utl::warn FLW 934 [format "%s clocks its registers %.3f ns after the ungated ones" [$inst getName] [expr {[mean_latency $sinks] - $reference}]]
  }
  delay_branch [$inst getName] $pin $sinks $reference
}

# early leaf nets of the ungated tree
# only nets earlier than about one delay buffer are taken, since each costs a legalization
set leaves [dict create]
foreach pin $ungated {
  dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
dict for {net pins} $leaves {
  if {[mean_latency $pins] < $reference - 0.2} {
    delay_branch $net $pins $pins $reference
  }
}

# sram clock pins against the registers that drive and capture their data
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk0]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    utl::error FLW 935 "[$inst getName] has no clock on clk0"
  }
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
  set sinks {}
  foreach name [dict keys $names] {
    if {[dict exists $registers $name]} {
      lappend sinks [dict get $registers $name]
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 936 "no clk register exchanges data with [$inst getName]"
  }
  set target [mean_latency $sinks]
  set pin [sta_pin $clock]

  # a late pin moves up the tree, one buffer at a time, and is then delayed
  while {[mean_latency $pin] > $target + 0.05} {
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      utl::error FLW 937 "[$inst getName] is late and its clock has no buffer to move up to"
    }
    set net [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
  }
  delay_branch [$inst getName] $pin $pin $target
  incr macros
}
puts "sram clock pins balanced: $macros"

# axi_clk against the clk registers it exchanges data with
set axi [all_registers -clock [get_clocks axi_clk] -clock_pins]
if {![llength $axi]} {
  utl::error FLW 938 "axi_clk reaches no register"
}
set names [dict create]
foreach pin $axi {
  set cell [$pin instance]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach other [get_fanout -from $output -endpoints_only -flat -only_cells] {
      dict set names [get_full_name $other] 1
    }
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach other [get_fanin -to $input -startpoints_only -flat -only_cells] {
      dict set names [get_full_name $other] 1
    }
  }
}
set exchange {}
foreach name [dict keys $names] {
  if {[dict exists $registers $name]} {
    lappend exchange [dict get $registers $name]
  }
}
if {![llength $exchange]} {
  utl::error FLW 939 "no clk register exchanges data with axi_clk"
}
set loads {}
foreach iterm [[[$root(axi_clk) findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [sta_pin $iterm]
  }
}
puts [format "clk registers that exchange data with axi_clk: %d" [llength $exchange]]
delay_branch axi_clk $loads $axi [mean_latency $exchange]

detailed_placement
estimate_parasitics -placement
puts [format "clock latency: ungated %.3f ns, gated %.3f ns, axi_clk %.3f ns against %.3f ns" \
  [mean_latency $ungated] [mean_latency $gated] [mean_latency $axi] [mean_latency $exchange]]
