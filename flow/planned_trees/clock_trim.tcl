# clock buffers in series ahead of the loads, until the mean latency of the sinks reaches the target
# the chain grows at the load end, and the delay of the first buffer sets the count of the rest;
# a first buffer that overshoots by more than it gains is taken out again
proc delay_branch {name loads sinks target cell} {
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
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name clock_delay_buf -net_name clock_delay_net]
      if {$added == 0} {
        set first [sta::sta_to_db_inst $buffer]
      }
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock delay %s: %d x %s, %.3f to %.3f ns, target %.3f ns" $name $added $cell $start [mean_latency $sinks] $target]
  return $added
}

# the last two levels of the tree sized down, upper first, until each subtree's latest register
# reaches the latest one of the clock; a smaller buffer adds delay without adding a cell. A
# leaf's slew at its clock pins is held to 0.19 ns at ss, about 0.125 ns at tt (the library's
# tt to ss ratio is 0.63 to 0.66), since sign-off allows 150 ps at tt and routing adds some;
# the level above is held to 0.30 ns at its output.
proc subtree {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set pins {}
  set height 1
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]] || [string match *dlclkp* [$master getName]]} {
      lassign [subtree $load] below below_height
      set pins [concat $pins $below]
      set height [expr {max($height, $below_height + 1)}]
    } elseif {![$master isBlock]} {
      lappend pins [sta_pin $load]
    }
  }
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    lappend ::trim_buffers [list $height $inst $pins]
  }
  return [list $pins $height]
}

proc slowest {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

proc latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
foreach port {clk axi_clk} {
  set root($port) ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root($port) [$iterm getInst]
    }
  }
  if {$root($port) eq "" || ![string match *root_buf* [$root($port) getName]]} {
    utl::error FLW 941 "$port drives no root buffer"
  }
}

set ::trim_buffers {}
set clocked {}
foreach iterm [[[$root(clk) findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set clocked [concat $clocked [lindex [subtree $iterm] 0]]
  }
}
set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set resized 0
set before [latest $clocked]

# a swapped cell leaves the net that drives it without parasitics until the next estimate, so
# each step is judged on the delay from the buffer's own input to its latest register, against
# figures taken before the level's first swap
foreach level {2 1} {
  set snapshot [dict create]
  foreach entry $::trim_buffers {
    lassign $entry height inst group
    if {$height != $level || ![llength $group]} continue
    set input [sta_pin [$inst findITerm A]]
    dict set snapshot $inst [list [latest $group] [expr {[latest $group] - [get_property $input arrival_max_rise]}]]
  }
  foreach entry $::trim_buffers {
    lassign $entry height inst group
    if {![dict exists $snapshot $inst]} continue
    lassign [dict get $snapshot $inst] start base
    set input [sta_pin [$inst findITerm A]]
    set output [sta_pin [$inst findITerm X]]
    set watched [list $output]
    if {$height == 1} {
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend watched [sta_pin $load]
        }
      }
    }
    set limit [expr {$height == 1 ? 0.19 : 0.30}]
    set master [[$inst getMaster] getName]
    set kept $master
    set index [lsearch $sizes $master]
    while {$index >= 0 && $index < [llength $sizes] - 1} {
      incr index
      replace_cell [$inst getName] [lindex $sizes $index]
      set late [expr {$start + [latest $group] - [get_property $input arrival_max_rise] - $base}]
      if {[slowest $watched] > $limit || $late > $before - 0.02} break
      set kept [lindex $sizes $index]
      if {$late > $before - 0.06} break
    }
    if {[[$inst getMaster] getName] ne $kept} {
      replace_cell [$inst getName] $kept
    }
    incr resized [expr {[lsearch $sizes $kept] - [lsearch $sizes $master]}]
  }
  estimate_parasitics -placement
}
if {[latest $clocked] > $before + 0.02} {
  utl::error FLW 942 [format "clock tree trim moved the latest register from %.3f to %.3f ns" $before [latest $clocked]]
}
set count [dict create]
foreach entry $::trim_buffers {
  dict incr count [[[lindex $entry 1] getMaster] getName]
}
puts [format "clock tree trim: %d buffers, %d size steps down, latest register %.3f ns, sizes %s" \
  [llength $::trim_buffers] $resized [latest $clocked] $count]

# axi_clk against the clk registers it exchanges data with
set registers [dict create]
foreach pin $clocked {
  dict set registers [get_full_name [$pin instance]] $pin
}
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
# the axi_clk tree has 112 registers and no depth to match the clk tree with, so it takes a
# chain: clock delay cells of about 0.86 ns at ss first, short of the target by up to one of
# them, then clkbuf_4 of about 0.21 ns
set target [mean_latency $exchange]
set coarse [delay_branch axi_clk $loads $axi [expr {$target - 0.45}] sky130_fd_sc_hd__clkdlybuf4s50_2]
set fine [delay_branch axi_clk $loads $axi $target sky130_fd_sc_hd__clkbuf_4]

detailed_placement
estimate_parasitics -placement
puts [format "clock latency: clk registers %.3f ns, axi_clk %.3f ns against %.3f ns" \
  [mean_latency $clocked] [mean_latency $axi] [mean_latency $exchange]]
