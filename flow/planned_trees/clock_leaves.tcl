# registers that the stock builder hangs on a branching buffer go to the nearest leaf
# A branching buffer's output arrives one leaf delay (0.3 to 0.5 ns at ss) before the leaves
# below it, so such a register is the earliest of its clock: six of them set the lower end of
# the spread in the trials, 0.3 ns below any leaf.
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
      dict set ::leaves $inst [list $gate $output [llength $registers]]
    } else {
      foreach load $registers {
        lappend ::orphans [list $load $gate]
      }
      leaf_walk $output $gate
    }
  }
}

set block [ord::get_db_block]
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$root_net eq ""} {
  utl::error FLW 943 "clk drives no root buffer"
}
set ::leaves [dict create]
set ::orphans {}
leaf_walk $root_net ""
foreach orphan $::orphans {
  lassign $orphan iterm gate
  lassign [$iterm getAvgXY] - x y
  set best ""
  dict for {leaf entry} $::leaves {
    lassign $entry leaf_gate net count
    if {$leaf_gate ne $gate || $count >= 30} continue
    lassign [[$leaf findITerm X] getAvgXY] - lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "no leaf on the clock of [[$iterm getInst] getName]"
  }
  lassign $best leaf distance
  lassign [dict get $::leaves $leaf] leaf_gate net count
  $iterm disconnect
  $iterm connect $net
  dict set ::leaves $leaf [list $leaf_gate $net [expr {$count + 1}]]
  puts [format "clock leaves: %s to %s, %.0f um" [[$iterm getInst] getName] [$leaf getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
estimate_parasitics -placement
puts "clock leaves: [llength $::orphans] registers moved from branching buffers to leaves"
