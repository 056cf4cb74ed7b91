# reset tree cells and fan-out
# At ss with 0.5 ns at the input, buf_8 reaches 0.5 ns of output slew at 0.20 pF and buf_16 at
# 0.32 pF, half the sdc's 1.0 ns, which leaves room for routed wire. A leaf takes 24 reset pins
# (0.08 pF) and up to about 600 um of met1 (0.10 pF); an upper buffer takes 6 buffer inputs
# (0.08 pF) and up to about 1300 um (0.23 pF).
global reset_leaf_cell reset_leaf_fanout reset_leaf_span reset_upper_cell reset_upper_fanout \
  reset_upper_span reset_max_levels
set reset_leaf_cell sky130_fd_sc_hd__buf_8
set reset_leaf_fanout 24
set reset_leaf_span 300
set reset_upper_cell sky130_fd_sc_hd__buf_16
set reset_upper_fanout 6
set reset_upper_span 900
set reset_max_levels 4

# The mux2i_4 that drives each tree reaches 0.5 ns at 0.033 pF, so it sees the inverter and one
# leaf cell only; the inverter (0.21 pF at 0.5 ns) takes the top of the inverted tree.
set reset_inverter_cell sky130_fd_sc_hd__inv_8
set reset_mux_fanout 1
set reset_inverter_fanout 4

set reset_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc reset_function {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return ""
  }
  set cell [lindex $cell 0]
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

# loads below a net through buffers and inverters, as {iterm polarity}, with the cells passed
proc reset_cone {net polarity depth} {
  upvar 1 cone_cells cone_cells cone_nets cone_nets cone_sinks cone_sinks
  lappend cone_nets $net
  if {[$net isDoNotTouch]} {
    utl::error FLW 953 "reset net [$net getName] is already dont_touch"
  }
  if {[$net getBTerms] ne ""} {
    utl::error FLW 954 "reset net [$net getName] reaches a pin"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set function [reset_function $inst]
    if {$function eq ""} {
      lappend cone_sinks [list $iterm $polarity]
      continue
    }
    if {[$inst isDoNotTouch]} {
      utl::error FLW 953 "[$inst getName] on reset net [$net getName] is dont_touch"
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    lappend cone_cells [list $inst $function $depth]
    if {$output eq "" || $output eq "NULL"} continue
    reset_cone $output [expr {$function eq "inverter" ? 1 - $polarity : $polarity}] [expr {$depth + 1}]
  }
}

# recursive bisection into clusters of at most fanout nodes and span um of half perimeter
proc reset_bisect {nodes fanout span} {
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 1]
    lappend ys [lindex $node 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] == 1 || ([llength $nodes] <= $fanout && $dx + $dy <= $span)} {
    return [list $nodes]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_bisect [lrange $sorted 0 $half-1] $fanout $span] \
    [reset_bisect [lrange $sorted $half end] $fanout $span]]
}

# one buffer per cluster at its centroid, bottom up, until the driver can take the top nodes;
# a cluster of one node gets no buffer and moves up a level as it is
proc reset_tree {tag nodes driver_fanout top_cell} {
  global reset_leaf_cell reset_leaf_fanout reset_leaf_span
  global reset_upper_cell reset_upper_fanout reset_upper_span reset_max_levels
  upvar 1 tree_buffers buffers
  upvar 1 tree_levels levels

  # leaf clusters within a unit; small units and top-level logic share clusters by place
  set units [dict create]
  foreach node $nodes {
    dict lappend units [lindex $node 3] $node
  }
  set mixed {}
  set clusters {}
  dict for {unit members} $units {
    if {$unit eq "top" || [llength $members] < $reset_leaf_fanout / 4} {
      set mixed [concat $mixed $members]
    } else {
      set clusters [concat $clusters [reset_bisect $members $reset_leaf_fanout $reset_leaf_span]]
    }
  }
  if {[llength $mixed]} {
    set clusters [concat $clusters [reset_bisect $mixed $reset_leaf_fanout $reset_leaf_span]]
  }

  set level 0
  set cell $reset_leaf_cell
  set fanout $reset_leaf_fanout
  set span $reset_leaf_span
  while {[llength $nodes] > $driver_fanout} {
    incr level
    if {$level > $reset_max_levels} {
      utl::error FLW 956 "$tag reset tree needs more than $reset_max_levels levels"
    }
    if {$level > 1} {
      set cell $reset_upper_cell
      set fanout $reset_upper_fanout
      set span $reset_upper_span
      # widen an upper level whose nodes stand too far apart to pair
      set clusters [reset_bisect $nodes $fanout $span]
      while {[llength $clusters] == [llength $nodes]} {
        set span [expr {2 * $span}]
        set clusters [reset_bisect $nodes $fanout $span]
      }
    }
    if {[llength $clusters] <= $driver_fanout} {
      set cell $top_cell
    }
    set next {}
    set count 0
    foreach cluster $clusters {
      if {[llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach node $cluster {
        lappend pins [lindex $node 0]
        set sum_x [expr {$sum_x + [lindex $node 1]}]
        set sum_y [expr {$sum_y + [lindex $node 2]}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${tag}_l${level}_buf_ -net_name ${tag}_l${level}_net_]
      lappend buffers [list $buffer $level [llength $cluster] $x $y $tag]
      lappend next [list [get_pins [get_full_name $buffer]/A] $x $y upper]
      incr count
    }
    dict set levels $tag $level [list $count $cell]
    set nodes $next
  }
  return [llength $nodes]
}

if {[info exists ::env(CORNERS)]} {
  set reset_corners $::env(CORNERS)
} else {
  set reset_corners {""}
}
set tree_buffers {}
set tree_levels [dict create]
set tree_roots {}
set tree_async [dict create]

foreach {tag prefix} {core u_core_reset axi u_axi_reset} {

  # reset mux behind the synchronizer's flops
  set flops 0
  set muxes {}
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    incr flops
    foreach iterm [[$q getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__mux2i?_[0-9]+$} [[$load getMaster] getName]]} {
        lappend muxes $load
      }
    }
  }
  if {!$flops} {
    utl::error FLW 950 "no synchronizer flop named $prefix.* found"
  }
  if {[llength [lsort -unique $muxes]] != 1} {
    utl::error FLW 951 "$prefix: [llength [lsort -unique $muxes]] reset muxes behind the synchronizer, expected 1"
  }
  set mux [lindex $muxes 0]
  set mux_inverts [string match *mux2i_* [[$mux getMaster] getName]]
  set output [$mux findITerm [expr {$mux_inverts ? "Y" : "X"}]]
  set reset_root [$output getNet]
  if {$reset_root eq "NULL"} {
    utl::error FLW 952 "reset mux [$mux getName] drives no net"
  }

  # sinks and repair cells
  set cone_cells {}
  set cone_nets {}
  set cone_sinks {}
  reset_cone $reset_root 0 0
  if {![llength $cone_sinks]} {
    utl::error FLW 955 "reset mux [$mux getName] drives no load"
  }

  # polarity 1 is the inverse of the mux output, which takes one inverter beside the mux
  set inverted 0
  foreach sink $cone_sinks {
    incr inverted [lindex $sink 1]
  }
  set keep ""
  foreach entry [lsort -integer -index 2 $cone_cells] {
    if {[lindex $entry 1] eq "inverter"} {
      set keep [lindex $entry 0]
      break
    }
  }
  if {$inverted && $keep eq ""} {
    utl::error FLW 958 "$prefix: $inverted inverted reset loads and no inverter"
  }
  if {!$inverted} {
    set keep ""
  }

  # rewire every sink to the root of its polarity
  set reset_nets(0) $reset_root
  if {$keep ne ""} {
    set reset_nets(1) [[$keep findITerm Y] getNet]
    set input [$keep findITerm A]
    $input disconnect
    $input connect $reset_root
    $keep swapMaster [[ord::get_db] findMaster $reset_inverter_cell]
    lassign [$mux getLocation] x y
    $keep setLocation $x $y
  }
  foreach sink $cone_sinks {
    lassign $sink iterm polarity
    if {[$iterm getNet] ne $reset_nets($polarity)} {
      $iterm disconnect
      $iterm connect $reset_nets($polarity)
    }
  }

  # repair cells out
  # Repair buffered each mux output as one long net, up to 22 cells in series and 7.6 ns at ss
  # to the last reset pin; every buffer and inverter behind the mux goes but the kept inverter.
  set removed_buffers 0
  set removed_inverters 0
  foreach entry $cone_cells {
    lassign $entry inst function
    if {$inst eq $keep} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {$net ne $reset_nets(0) && !($keep ne "" && $net eq $reset_nets(1))} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed_${function}s
  }
  puts [format "reset %s: driver %s (%s), removed %d buffers and %d inverters, longest chain %d cells" $tag \
    [$mux getName] [[$mux getMaster] getName] $removed_buffers $removed_inverters \
    [expr {[tcl::mathfunc::max -1 {*}[lmap entry $cone_cells {lindex $entry 2}]] + 1}]]

  # sinks a unit
  set nodes(0) {}
  set nodes(1) {}
  set counts [dict create]
  foreach sink $cone_sinks {
    lassign $sink iterm polarity
    set name [[$iterm getInst] getName]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit top
    }
    set kind [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? "async" : "other"}]
    dict update counts $unit entry {
      dict incr entry $kind
    }
    if {$kind eq "async"} {
      dict lappend tree_async $tag [reset_pin $iterm]
    }
    lassign [$iterm getAvgXY] - x y
    lappend nodes($polarity) [list [reset_pin $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $unit]
  }
  dict for {unit entry} $counts {
    puts [format "reset %s: %-16s %5d async %5d other" $tag $unit \
      [expr {[dict exists $entry async] ? [dict get $entry async] : 0}] \
      [expr {[dict exists $entry other] ? [dict get $entry other] : 0}]]
  }

  # trees, the active-low one named rstn
  foreach polarity {0 1} {
    if {![llength $nodes($polarity)]} continue
    set name [expr {$polarity == $mux_inverts ? "${tag}_rstn" : "${tag}_rst"}]
    if {$polarity} {
      set top [reset_tree $name $nodes($polarity) $reset_inverter_fanout $reset_upper_cell]
    } else {
      set top [reset_tree $name $nodes($polarity) $reset_mux_fanout $reset_leaf_cell]
    }
    puts "reset $tag: $name, top nodes on the [expr {$polarity ? "inverter" : "mux"}]: $top"
    lappend tree_roots $reset_nets($polarity)
  }
  set reset_mux($tag) $mux
}

# legalize
global_connect
detailed_placement
estimate_parasitics -placement
set moved 0.0
foreach entry $tree_buffers {
  lassign $entry buffer - - x y
  lassign [[sta::sta_to_db_inst $buffer] getLocation] lx ly
  set moved [expr {max($moved, hypot(double($lx) / $dbu - $x, double($ly) / $dbu - $y))}]
}

# tree nets for the checks below
# They are not made dont_touch: antenna repair at global routing must put diodes on them
# (ODB-0373 on rst_n_core otherwise), and a tree within its limits gives repair nothing to do.
set tree_nets $tree_roots
foreach entry $tree_buffers {
  lappend tree_nets [[[sta::sta_to_db_inst [lindex $entry 0]] findITerm X] getNet]
}

# slew and capacitance on the trees
set tree_pins [dict create]
set slew 0.0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [reset_pin $iterm]
    dict set tree_pins [get_full_name $pin] 1
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set violations {}
foreach line [split $text "\n"] {
  if {[dict exists $tree_pins [lindex [regexp -inline {\S+} $line] 0]]} {
    lappend violations [string trim $line]
  }
}
if {[llength $violations]} {
  utl::error FLW 957 "reset trees miss the slew or capacitance limit: [join $violations {; }]"
}

# summary
proc reset_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -group_path_count 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return "-"
}
dict for {name levels} $tree_levels {
  set top [lindex [lsort -integer [dict keys $levels]] end]
  dict for {level entry} $levels {
    lassign $entry count cell
    if {!$count} continue
    set loads {}
    foreach buffer $tree_buffers {
      if {[lindex $buffer 5] eq $name && [lindex $buffer 1] == $level} {
        lappend loads [lindex $buffer 2]
      }
    }
    puts [format "reset %s: level %d of %d%s, %3d x %s, fan-out %d to %d" $name $level $top \
      [expr {$level == 1 ? " (leaves)" : ""}] $count [string map {sky130_fd_sc_hd__ ""} $cell] \
      [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
  }
}
foreach tag [dict keys $tree_async] {
  set pins [dict get $tree_async $tag]
  set output [reset_pin [$reset_mux($tag) findITerm [expr {[string match *mux2i_* [[$reset_mux($tag) getMaster] getName]] ? "Y" : "X"}]]]
  set start [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
  set delays {}
  foreach pin $pins {
    lappend delays [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
  }
  set delays [lsort -real $delays]
  set sum 0.0
  foreach delay $delays {
    set sum [expr {$sum + $delay}]
  }
  set line [format "reset %s: %d async sinks, insertion %.3f %.3f %.3f ns (min mean max, late corner)" $tag \
    [llength $pins] [lindex $delays 0] [expr {$sum / [llength $delays]}] [lindex $delays end]]
  foreach corner $reset_corners {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    append line [format ", %s recovery %s removal %s" [expr {$corner eq "" ? "" : $corner}] \
      [reset_slack -to $pins -path_delay max {*}$option] [reset_slack -to $pins -path_delay min {*}$option]]
  }
  puts $line
}
puts [format "reset trees: %d buffers, %d nets, max slew %.3f ns, buffers moved up to %.1f um in legalizing, %.1f s" \
  [llength $tree_buffers] [llength $tree_nets] $slew $moved [expr {([clock milliseconds] - $reset_start) / 1000.0}]]
