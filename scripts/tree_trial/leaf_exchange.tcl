# trial clock-leaves1 only: registers moved from late leaves to early leaves within 100 um on
# the same clock, about 5.3 ps a register at ss; each leaf keeps 4 to 30 registers
proc leaf_walk {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      leaf_walk [[$inst findITerm GCLK] getNet] $inst
      continue
    }
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
    set output [[$inst findITerm X] getNet]
    set registers {}
    set leaf 1
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[string match sky130_fd_sc_hd__clkbuf_* [$load_master getName]] || [string match *dlclkp* [$load_master getName]]} {
        set leaf 0
      } elseif {![$load_master isBlock]} {
        lappend registers $load
      }
    }
    if {$leaf} {
      dict set ::leaves $inst [list $gate $output $registers]
    } else {
      leaf_walk $output $gate
    }
  }
}

proc leaf_latency {registers} {
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

set block [ord::get_db_block]
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm X] getNet]
  }
}
set step 0.0053
set radius [expr {100 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach round {1 2 3} {
  set ::leaves [dict create]
  leaf_walk $root_net ""
  set latency [dict create]
  set values {}
  dict for {inst entry} $::leaves {
    set registers [lindex $entry 2]
    if {![llength $registers]} continue
    dict set latency $inst [leaf_latency $registers]
    lappend values [dict get $latency $inst]
  }
  set values [lsort -real $values]
  set middle [lindex $values [expr {[llength $values] / 2}]]
  set count 0
  foreach item [lsort -real -decreasing -index 1 [lmap {inst value} $latency {list $inst $value}]] {
    lassign $item late late_latency
    if {$late_latency < $middle + 0.03} break
    lassign [dict get $::leaves $late] gate late_net late_registers
    lassign [[$late findITerm X] getAvgXY] - lx ly
    set best ""
    dict for {early early_latency} $latency {
      if {$early_latency > $middle - 0.03} continue
      lassign [dict get $::leaves $early] early_gate early_net early_registers
      if {$early_gate ne $gate || [llength $early_registers] >= 30} continue
      lassign [[$early findITerm X] getAvgXY] - ex ey
      if {abs($ex - $lx) + abs($ey - $ly) > $radius} continue
      if {$best eq "" || $early_latency < [lindex $best 1]} {
        set best [list $early $early_latency $ex $ey]
      }
    }
    if {$best eq ""} continue
    lassign $best early early_latency ex ey
    lassign [dict get $::leaves $early] - early_net early_registers
    set take [expr {min(int(($late_latency - $early_latency) / (2 * $step)), [llength $late_registers] - 4, 30 - [llength $early_registers])}]
    if {$take <= 0} continue
    set ranked {}
    foreach iterm $late_registers {
      lassign [$iterm getAvgXY] - x y
      lappend ranked [list $iterm [expr {abs($x - $ex) + abs($y - $ey)}]]
    }
    set going {}
    foreach pair [lrange [lsort -integer -index 1 $ranked] 0 [expr {$take - 1}]] {
      set iterm [lindex $pair 0]
      $iterm disconnect
      $iterm connect $early_net
      lappend going $iterm
      incr count
    }
    set staying [lmap iterm $late_registers {expr {$iterm in $going ? [continue] : $iterm}}]
    dict set ::leaves $late [list $gate $late_net $staying]
    dict set ::leaves $early [list $gate $early_net [concat $early_registers $going]]
    dict set latency $late [expr {$late_latency - $take * $step}]
    dict set latency $early [expr {$early_latency + $take * $step}]
  }
  incr moved $count
  estimate_parasitics -placement
  if {!$count} break
}
puts "clock leaves: $moved registers moved between leaves"
