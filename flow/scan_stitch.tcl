# eight chains stitched by location: 0 to 6 on clk, 7 on axi_clk
set block [ord::get_db_block]

proc scan_flops {clock} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# a flop whose output feeds only the next flop's d input stays right ahead of it, so
# that a synchronizer's first stage shifts into its second stage and nothing else
proc scan_strings {flops} {
  set members {}
  foreach inst $flops {
    dict set members $inst 1
  }
  set next {}
  set previous {}
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [dict exists $members $load] && [[$iterm getMTerm] getName] eq "D"} {
        dict set next $inst $load
        dict set previous $load $inst
      }
    }
  }
  set heads {}
  foreach inst $flops {
    if {![dict exists $previous $inst]} {
      lappend heads $inst
    }
  }
  set strings {}
  set done {}
  foreach start [concat $heads $flops] {
    if {[dict exists $done $start]} continue
    set string {}
    set inst $start
    while {![dict exists $done $inst]} {
      dict set done $inst 1
      lappend string $inst
      if {![dict exists $next $inst]} break
      set inst [dict get $next $inst]
    }
    lappend strings $string
  }
  return $strings
}

# snake through bands 20 um high
proc snake {strings} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach string $strings {
    lassign [[lindex $string 0] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $string]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan_out is tied low in the rtl; the tie goes and the chain's last flop drives the port
# synthesis put a buffer between each tie and its port, so every cell that drove only the
# old net goes too, back to the tie; left in, the old net kept the port's name and the
# netlist showed two drivers on each scan_out
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set dead [list $old]
    while {[llength $dead]} {
      set old [lindex $dead 0]
      set dead [lrange $dead 1 end]
      set loads [llength [$old getBTerms]]
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} continue
      odb::dbNet_destroy $old
      foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
          if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
          } elseif {[$iterm isOutputSignal]} {
            set used 1
          }
        }
        if {$used} continue
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__conb_* $master] && ![string match sky130_fd_sc_hd__buf_* $master]} {
          utl::error FLW 925 "$name was driven through [$inst getName] ($master), not a tie or buffer"
        }
        utl::info FLW 926 "$name: [$inst getName] ($master) removed with the tie"
        odb::dbInst_destroy $inst
        set dead [concat $dead $inputs]
      }
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    $bterm connect $net
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$name]
  set out [odb::dbNet_create $block scan_out_net_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $bterm connect $out
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  drive_port "scan_out\[$chain\]" $net
  utl::info FLW 921 "scan chain $chain: [llength $flops] flops"
}

# clk flops in seven stripes of equal count, west to east
set clk_strings [scan_strings [scan_flops clk]]
set total 0
set keyed {}
foreach string $clk_strings {
  incr total [llength $string]
  lappend keyed [list [lindex [[lindex $string 0] getLocation] 0] $string]
}
set chain 0
set count 0
set stripe {}
foreach item [lsort -integer -index 0 $keyed] {
  set string [lindex $item 1]
  lappend stripe $string
  incr count [llength $string]
  if {$count >= ($chain + 1) * $total / 7.0 && $chain < 6} {
    stitch $chain [snake $stripe]
    incr chain
    set stripe {}
  }
}
stitch $chain [snake $stripe]

stitch 7 [snake [scan_strings [scan_flops axi_clk]]]
