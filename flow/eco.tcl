# routed-database ECO, one round a session: slew, capacitance, setup and hold repaired on an
# extraction of the routed database, every other cell locked, and only the nets that the
# repair changes routed again, so that clock wires and latencies stay as extracted.
# flow/eco_stage.sh runs the rounds, each through flow/eco_stage.tcl in a session of its own
# on the database of the round before (the router's saved database for the first). A second
# round, in the same session or not, stopped in repair_design with RSZ-0074 (see below).
# The router of a fresh session reads its saved wires back with a few thousand violations
# in its first pass, which its later passes clear (eco-saved-46: 0 left after eight
# passes); a pin that it can no longer reach (DRT-1231) has its net's wires destroyed and
# the route runs again.
# env: ECO_ROUND (round number), ECO_PARASITICS (optional: folder with the previous round's
# extraction of this database), ECO_DONT_USE_CELLS
set block [ord::get_db_block]
set ::eco_dir $::env(RESULTS_DIR)/eco
file mkdir $::eco_dir
set ::eco_scripts [file dirname [file normalize [info script]]]
set ::eco_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

# extraction in a session of its own: extract_parasitics drops the router's min-area
# patches from the database that it runs in
proc eco_extract {odb dir} {
  write_db $odb
  file delete -force $dir
  file mkdir $dir
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_DIR) $dir
  exec $::eco_openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::eco_scripts/eco_extract.tcl >$dir/extract.log 2>@1
  foreach corner {slow fast} {
    if {![file exists $dir/$corner.spef]} {
      error "eco: extraction wrote no $corner.spef in $dir"
    }
  }
}
proc eco_read_parasitics {dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/$corner.spef
  }
}

proc eco_instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -slack_max 0.05 -group_path_count 20 -endpoint_path_count 1 -format end
  report_check_types -max_slew -max_capacitance -violators
}

# what is left to repair on the current parasitics
proc eco_misses {} {
  return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set_dont_use $::env(ECO_DONT_USE_CELLS)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15


# One round repairs on the extraction of the routed database and routes what it changed;
# the next round starts from the extraction of that patch, because rerouted nets and the
# antenna diodes of the patch come out slower than the repair's estimates (run clean-46:
# setup -1.37 to -0.29 ns in one round, four port nets and one sram pin still over).
# A register that launches a failing setup path takes its clock from a buffer of its own on a
# net one or two levels further up the tree, when its own inputs keep the slack for the
# earlier edge. In r14b every remaining miss started at one register whose leaf clock came
# 0.45 ns after that of the registers it launches into, and whose inputs had 8.7 ns of slack.
# The nets above the leaves carry about 0.25 ns of slew at ss (158 ps at tt in r16, over the
# 150 ps limit at clock pins), so a register is never hung on them directly: its buffer, a
# clkbuf_4 beside it with that one load, gives its pin a sharp edge. The buffer's delay is
# taken as 0.25 ns at ss in the choice. Hold on its paths is repaired after it.
set ::eco_clock_buffer_delay 0.25
proc eco_launch_skew {round} {
  set moves {}
  set seen [dict create]
  # path ends do not survive the timing updates below, so their figures are read first
  set starts {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend starts [get_full_name [get_property $path startpoint]] [get_property $path slack]
  }
  foreach {start_name path_slack} $starts {
    set start_pin [get_pins $start_name]
    if {[llength $start_pin] != 1} continue
    set cell [get_cells -of_objects $start_pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set need [expr {0.1 - $path_slack}]
    set input_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $input_slack} { set input_slack $slack }
    }
    set pin_arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    set net [$clock_term getNet]
    set target ""
    set target_gain 0
    for {set level 1} {$level <= 2} {incr level} {
      set driver ""
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm A] getNet]
      set gain [expr {$pin_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] - $::eco_clock_buffer_delay}]
      if {$gain > $input_slack - 0.2} break
      set net $parent
      if {$gain <= 0} continue
      set target $parent
      set target_gain $gain
      if {$gain >= $need} break
    }
    puts [format "eco: round %d, %s launches at %.3f ns, inputs at %.3f ns, clock pin at %.3f ns, %s" $round [$inst getName] $path_slack $input_slack $pin_arrival [expr {$target eq "" ? "kept" : [format "to a buffer of its own on %s, %.3f ns earlier before wires" [$target getName] $target_gain]}]]
    if {$target ne ""} { lappend moves [list buffer [$inst getName] [$target getName]] }
  }
  return $moves
}

# every register that the stage gave a clock buffer of its own: the slew at its clock pin
# on this round's extraction, against 0.20 ns at ss. The limit is 150 ps at tt; on the tree's
# nets tt slews are 0.63 of ss (r16: 0.249 ns at ss, 158 ps at tt), so 0.20 ns at ss is about
# 127 ps at tt. A pin over it stops the stage.
proc eco_moved_slew {round moved} {
  set block [ord::get_db_block]
  set over {}
  foreach name $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: moved register $name is gone"
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    set driver ""
    foreach term [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
    }
    puts [format "eco: round %d, moved clock pin %s/CLK at %.3f ns at ss, from %s" $round $name $slew $driver]
    if {$slew > 0.20} {
      lappend over "$name/CLK [format %.3f $slew] ns"
    }
  }
  if {[llength $over]} {
    error "eco: moved clock pins over 0.20 ns at ss: [join $over {, }]"
  }
}

# clock delay buffers whose load pins exceed 0.22 ns of slew at ss take the next size; the
# sign-off limit is 150 ps at tt, about 0.245 ns at ss on these nets (r14b: 0.268 ns at ss was
# 164 ps at tt), and resized registers add to their load
proc eco_clock_delay_slew {round} {
  set block [ord::get_db_block]
  set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set resized {}
  foreach inst [$block getInsts] {
    if {![string match clock_delay_buf* [$inst getName]]} continue
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$worst <= 0.22 || $index < 0 || $index == [llength $sizes] - 1} continue
    set master [lindex $sizes [expr {$index + 1}]]
    puts [format "eco: round %d, %s at %.3f ns on its loads, to %s" $round [$inst getName] $worst $master]
    lappend resized [list resize [$inst getName] $master]
  }
  return $resized
}

proc eco_round {round} {
  set block [ord::get_db_block]
  set dir $::eco_dir/round$round
  file mkdir $dir

  # clock changes that the previous round chose on its final extraction; they are made before
  # any parasitics are set, because an edited net under extracted parasitics stops the
  # estimator (EST-0104)
  # the incremental global route starts ahead of the clock changes, so that it routes the
  # nets that they create (e17: a new clock buffer's output net had no guide and stayed open)
  global_route -start_incremental -allow_congestion

  set clock_nets_changed {}
  set clock_cells_resized {}
  set plan $::eco_dir/round[expr {$round - 1}]/clock_changes.txt
  if {[file exists $plan]} {
    set file [open $plan]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line kind name target
      set inst [$block findInst $name]
      if {$kind eq "buffer"} {
        set term [$inst findITerm CLK]
        set index [llength $clock_cells_resized]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] eco_clock_buf_${round}_$index]
        set net [odb::dbNet_create $block eco_clock_net_${round}_$index]
        $net setSigType CLOCK
        lappend clock_nets_changed [[$term getNet] getName] $target [$net getName]
        $term disconnect
        [$buffer findITerm A] connect [$block findNet $target]
        [$buffer findITerm X] connect $net
        $term connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend clock_cells_resized [$buffer getName]
      } elseif {$kind eq "resize"} {
        lappend clock_nets_changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        lappend clock_cells_resized $name
        $inst swapMaster [[ord::get_db] findMaster $target]
      }
      puts "eco: round $round, $line"
    }
    close $file
  }

  # clock buffers that drive nothing go, with buffers that then drive nothing in turn (r17:
  # delaybuf_8_clk and delaybuf_27_clk of the tree step's macro branch, left behind when the
  # balance step moved SRAM clock pins up the tree)
  set idle_found 1
  while {$idle_found} {
    set idle_found 0
    foreach inst [$block getInsts] {
      if {![string match sky130_fd_sc_hd__clk*buf* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL"} continue
      set output_net [$output getNet]
      set loads 0
      if {$output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$output_net getBTerms]]
      }
      if {$loads} continue
      set input_net [$input getNet]
      puts "eco: round $round, [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      if {$input_net ne "NULL"} {
        lappend clock_nets_changed [$input_net getName]
      }
      set idle_found 1
    }
  }

  # the routed wires read from the extraction, new nets from global routing: with placement
  # estimates under the extracted wires, repair_timing stops with EST-0104; the previous
  # round's extraction after its route is this database's, and is read again
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    set parasitics $::env(ECO_PARASITICS)
  } else {
    set parasitics $dir/before
    eco_extract $dir/input.odb $parasitics
  }
  # after an ECO route, some nets that the router touched no longer give the global router
  # a tree to their pins (RSZ-0074 in repair_design; run eco-saved-46), so later rounds
  # estimate new nets from placement, which served there (setup -0.31 to +0.02 ns)
  if {$round == 1} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  eco_read_parasitics $parasitics
  eco_report "round $round, before repair, on the extraction of the routed database"
  set misses [eco_misses]
  puts "eco: round $round misses before repair (setup, hold, slew, capacitance endpoints): $misses"
  if {$misses eq {0 0 0 0} && [llength $clock_nets_changed] == 0} {
    global_route -end_incremental -allow_congestion
    puts "eco: round $round has nothing to repair"
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_instance_state $inst]
  }


  # repair with every placed cell locked; resized cells are freed again for legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap
  # 50 ps covers the spread between this extraction and sign-off's and the few wires that
  # routing the changed nets moves
  repair_timing -hold -hold_margin 0.05 -skip_pin_swap

  # sram inputs: the pin's net is kept from repair. A slow edge into the driver beside the
  # macro passes through it, so such a driver gets a buffer of its own ahead of it; and the
  # pin's net is routed again with its neighbours (below).
  # 0.12 ns is the limit that flow/views.sh writes into the run-time liberty.
  set sram_limit 0.12
  set sram_fixes 0
  set ::eco_sram_direct {}
  set sram_reroutes {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input"] {
    if {[string match clk* [get_property $pin lib_pin_name]] || [get_property $pin slew_max] <= $sram_limit} continue
    set driver ""
    foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sram_drive_* [$driver getName]]} {
      error "eco: [get_full_name $pin] has no driver of its own"
    }
    set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
    puts [format "eco: %s at %.3f ns, its driver's input at %.3f ns" [get_full_name $pin] [get_property $pin slew_max] $input_slew]
    set listed [llength $sram_reroutes]
    lappend sram_reroutes [[[sta::sta_to_db_pin $pin] getNet] getName]
    # a long wire: in r16 din0[3] of region 2, half 1, left its pin on met3 and ran 95 um
    # along the macro's edge, under the wires of other nets, for a driver 30 um away (0.041
    # pF, 0.14 ns at ss behind a sharp edge, and again after its net or the nets of the pins
    # beside it were routed again). Every signal net whose guides cross the box between the
    # pin and its driver is routed again with it.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [[$driver findITerm X] getAvgXY] - driver_x driver_y
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x1 [expr {min($pin_x, $driver_x) - $margin}]
    set x2 [expr {max($pin_x, $driver_x) + $margin}]
    set y1 [expr {min($pin_y, $driver_y) - $margin}]
    set y2 [expr {max($pin_y, $driver_y) + $margin}]
    foreach other_net [$block getNets] {
      if {[$other_net getSigType] ne "SIGNAL" || [$other_net isSpecial]} continue
      foreach guide [$other_net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          lappend sram_reroutes [$other_net getName]
          break
        }
      }
    }
    puts "eco: [get_full_name $pin] is routed again with [expr {[llength $sram_reroutes] - $listed - 1}] nets whose guides cross the box to its driver"
    lappend ::eco_sram_direct [[$iterm getNet] getName] [list $x1 $y1 $x2 $y2]
    if {$input_slew <= $sram_limit} continue
    set name eco_sram_input_${round}_$sram_fixes
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $name]
    set net [odb::dbNet_create $block eco_sram_input_net_${round}_$sram_fixes]
    set input [$driver findITerm A]
    set source [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr sram_fixes
  }
  # sram outputs: a read data net over 90% of the pin's 0.02756 pF limit (r17: dout0[5] of
  # region 2, half 1, at 0.0288 pF after routing, which repair_design left) gets a buf_4
  # beside the macro that drives its loads
  set output_fixes 0
  set scene [sta::cmd_scene]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set load_cap [$net capacitance $scene max]
    if {$load_cap <= 0.9 * 0.02756e-12} continue
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] - x y
    set box [$macro getBBox]
    set halo [expr {round(($::env(MACRO_HALO_UM) + 1.0) * [$block getDbUnitsPerMicron])}]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - 2 * $halo : [$box yMax] + $halo}]
    set name eco_sram_output_${round}_$output_fixes
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
    set out_net [odb::dbNet_create $block eco_sram_output_net_${round}_$output_fixes]
    foreach load [$db_net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      $load disconnect
      $load connect $out_net
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_reroutes [$db_net getName] [$out_net getName]
    puts [format "eco: %s drives %.4f pF, and gets %s beside it" [get_full_name $pin] [expr {$load_cap * 1e12}] $name]
    incr output_fixes
  }
  puts "eco: round $round, [llength $sram_reroutes] sram nets routed again, $output_fixes sram outputs buffered"
  puts "eco: round $round, $sram_fixes sram inputs over $sram_limit ns get a buffer ahead of their driver"
  foreach inst $locked {
    set name [$inst getName]
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] || $name in $clock_cells_resized} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # antenna diodes of the route step may stand beside a tie cell, inside its padding; the
  # legality check is for overlaps and sites, and the deck judges the tie's neighbours
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose

  # nets to route again: every net of a new, moved or resized cell, and on other changed
  # cells only the nets of pins that the repair connected elsewhere
  set changed_nets [dict create]
  foreach net_name [concat $sram_reroutes $clock_nets_changed] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set changed_nets $net_name $net
    }
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [eco_instance_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    set names {}
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $state 0 3]} {
      set old_pins [lindex [dict get $before $name] 4]
      dict for {pin net_name} [lindex $state 4] {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
          lappend names $net_name
          if {[dict exists $old_pins $pin]} {
            lappend names [dict get $old_pins $pin]
          }
        }
      }
    } else {
      dict for {pin net_name} [lindex $state 4] {
        lappend names $net_name
      }
    }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set changed_nets $net_name $net
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: round $round, $changed instances added or changed, $removed removed, [dict size $changed_nets] nets routed again"
  set listing [open $dir/changed_nets.txt w]
  puts $listing [join [dict keys $changed_nets] "\n"]
  close $listing

  # a resized register moves the pin of its clock leaf, which is routed again
  set clock_nets 0
  dict for {name net} $changed_nets {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $clock_nets of them clock leaf nets"
  global_route -end_incremental -allow_congestion

  # The global router sends such an SRAM pin's net round the crowded cells along the macro's
  # edge again however many nets around it are routed again (e17: guides 140 um along met3 for
  # a driver 30 um away), so its guides are replaced by one box on every layer between the
  # pin and its driver, on the global-routing grid.
  set grid [$block getGCellGrid]
  set pitch_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set pitch_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  foreach {net_name box} $::eco_sram_direct {
    lassign $box x1 y1 x2 y2
    set rect [odb::new_Rect [expr {$x1 / $pitch_x * $pitch_x}] [expr {$y1 / $pitch_y * $pitch_y}] \
      [expr {($x2 / $pitch_x + 1) * $pitch_x}] [expr {($y2 / $pitch_y + 1) * $pitch_y}]]
    set net [$block findNet $net_name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer_name {li1 met1 met2 met3 met4} {
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    puts "eco: $net_name guided in one box from ([$rect xMin], [$rect yMin]) to ([$rect xMax], [$rect yMax])"
  }
  eco_route
  check_placement
  global_connect
  return [dict size $changed_nets]
}

# The router rips up saved wires that it reads as violations and then finds no access
# point on the pins beside them (DRT-1231, on nets far from the patch): the wires of each
# net so named are destroyed and the route runs again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  set route_args [list -save_guide_updates -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: wires of [$net getName] destroyed (attempt $attempt, no access to $pin)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: detailed routing failed after 12 attempts"
}

# The router reads the saved wires of nets with the tree's non-default rule as spacing
# violations and routes those clock nets again: the rule is taken off for the route and
# put back after it, so that the clock wires stay as extracted.
proc eco_route {} {
  set block [ord::get_db_block]
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule off on [expr {[llength $ndr_nets] / 2}] nets for the route"
  eco_detailed_route

  # diodes on an SRAM input reach its side-area ratio only slowly, so later rounds aim 20% under
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 20
    eco_detailed_route
    incr rounds
  }
  foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed -verbose]} {
    error "eco left unrouted nets"
  }
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  if {$markers > 0} {
    error "eco: detailed routing left $markers violations"
  }
}

# one round; its patched database, its extraction and what is left for the next round
set round $::env(ECO_ROUND)
set dir $::eco_dir/round$round
eco_round $round
eco_extract $dir/patched.odb $dir/after
eco_read_parasitics $dir/after
eco_report "round $round, after routing, on the extraction of the patched database"
set misses [eco_misses]
puts "eco: round $round misses after routing (setup, hold, slew, capacitance endpoints): $misses"
set file [open $dir/misses w]
puts $file $misses
close $file

# clock changes for the next round: clock delay buffers, and launch registers that have not
# moved before (eco/moved.txt), so that a register moves once; every failing path's launch
# register is considered, not only the worst path's to each endpoint (r16: the second
# round found lane 0's tree_enable behind lane 1's at the same endpoints). The last round
# chooses none, since no round would make them.
set moved_file $::eco_dir/moved.txt
set moved {}
if {[file exists $moved_file]} {
  set file [open $moved_file]
  set moved [split [string trim [read $file]] "\n"]
  close $file
}
eco_moved_slew $round $moved
set changes {}
if {$round < $::env(ECO_ROUNDS)} {
  set changes [eco_clock_delay_slew $round]
  set file [open $moved_file a]
  foreach change [eco_launch_skew $round] {
    if {[lindex $change 1] in $moved} continue
    lappend changes $change
    puts $file [lindex $change 1]
  }
  close $file
} else {
  puts "eco: round $round is the last, so it chooses no clock change"
}
set file [open $dir/clock_changes.txt w]
foreach change $changes {
  puts $file $change
}
close $file
