proc tree_walk {net depth} {
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set out ""
    foreach o [$inst getITerms] { if {[$o isOutputSignal]} { set out $o } }
    if {[$inst isBlock] || [string match *df* $m] || [string match *dl?tp* $m] || [string match *dfxtp* $m] || [string match *dfrtp* $m]} {
      if {![string match *dlclkp* $m]} { incr ::tree_sinks; continue }
    }
    if {$out eq "" || [$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] < 2} { dict incr ::tree_dummy $m; continue }
    dict incr ::tree_cells $m
    dict incr ::tree_depth $depth
    tree_walk [$out getNet] [expr {$depth + 1}]
  }
}
proc clock_summary {tag} {
  set flops {}; set macros {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || $a < -1e6 || $a > 1e6} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend macros $pin } else { lappend flops $pin }
  }
  foreach {name pins} [list flops $flops macros $macros axi [all_registers -clock [get_clocks axi_clk] -clock_pins]] {
    if {![llength $pins]} continue
    set min 1e9; set max -1e9; set sum 0
    foreach p $pins { set a [get_property $p arrival_max_rise]; set min [expr {min($min,$a)}]; set max [expr {max($max,$a)}]; set sum [expr {$sum+$a}] }
    puts [format "SUMMARY %s %s n %d min %.3f mean %.3f max %.3f skew %.3f" $tag $name [llength $pins] $min [expr {$sum/[llength $pins]}] $max [expr {$max-$min}]]
  }
  foreach port {clk axi_clk} {
    set ::tree_cells [dict create]; set ::tree_dummy [dict create]; set ::tree_sinks 0; set ::tree_depth [dict create]
    tree_walk [[[ord::get_db_block] findBTerm $port] getNet] 0
    set n 0; dict for {k v} $::tree_cells { incr n $v }
    set d 0; dict for {k v} $::tree_dummy { incr d $v }
    puts "SUMMARY $tag $port tree cells $n dummy $d sinks $::tree_sinks cells $::tree_cells dummies $::tree_dummy depth [lsort -integer -stride 2 $::tree_depth]"
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
