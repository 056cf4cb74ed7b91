set name clock_power

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

foreach key {CLOCK_DB CLOCK_SDC CLOCK_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail "$key not set"
  }
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "$::env(CLOCK_SPEF) missing"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}

# data quiet, so that what is left is the clock's: the tree, the gates counted open, and the
# internal power that the clock edges cost in the flops and srams
set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5

# parts of the tree, by structure
proc loads {output} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc walk {net part} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      dict set ::parts $inst sram_clock_pins
      continue
    }
    if {[$master isSequential] && ![string match *dlclkp* $cell]} {
      dict set ::parts $inst flop_clock_pins
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$output eq ""} continue
    if {[loads $output] == 0} {
      dict set ::parts $inst dummy_loads
      continue
    }
    set name [$inst getName]
    set below $part
    if {[string match *dlclkp* $cell]} {
      set below gate_branches
      dict set ::parts $inst gate_branches
    } elseif {[string match *root_buf* $name]} {
      dict set ::parts $inst root_and_trunk
    } elseif {[string match *delay* $name] || [string match *dlybuf* $cell]} {
      dict set ::parts $inst delay_buffers
    } elseif {$part eq "gate_branches"} {
      dict set ::parts $inst gate_branches
    } else {
      set leaf 1
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match *dlclkp* [$master getName]]} continue
        foreach other [[$load getInst] getITerms] {
          if {[$other isOutputSignal] && [loads $other] > 0} {
            set leaf 0
          }
        }
      }
      dict set ::parts $inst [expr {$leaf ? "leaf_buffers" : "root_and_trunk"}]
    }
    walk [$output getNet] $below
  }
}

set block [ord::get_db_block]
set ::parts [dict create]
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no $port pin on a net"
  }
  walk [$bterm getNet] root_and_trunk
}

set order {root_and_trunk delay_buffers gate_branches leaf_buffers dummy_loads flop_clock_pins sram_clock_pins}
set totals [dict create]
foreach part $order {
  dict set totals $part [list 0 0.0 0.0 0.0 0.0]
}
set scene [sta::cmd_scene]
dict for {inst part} $::parts {
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  if {$cell eq ""} {
    set cell [get_cells [$inst getName]]
  }
  lassign [sta::instance_power [lindex $cell 0] $scene] internal switching leakage total
  lassign [dict get $totals $part] count sum_internal sum_switching sum_leakage sum_total
  dict set totals $part [list [expr {$count + 1}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

file mkdir $::env(CLOCK_OUT)
set table [open $::env(CLOCK_OUT)/clock_power.tsv w]
puts $table "part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
puts "clock power at tt, parasitics from $parasitics, data quiet, clock gates open"
puts [format "%-16s %6s %10s %10s %10s %10s" part cells internal switching leakage total]
set network 0.0
foreach part $order {
  lassign [dict get $totals $part] count internal switching leakage total
  set row [list $part $count [format %.3f [expr {1e3 * $internal}]] [format %.3f [expr {1e3 * $switching}]] \
    [format %.4f [expr {1e3 * $leakage}]] [format %.3f [expr {1e3 * $total}]]]
  puts $table [join $row \t]
  puts [format "%-16s %6s %10s %10s %10s %10s" {*}$row]
  if {$part ne "sram_clock_pins"} {
    set network [expr {$network + $total}]
  }
}
close $table
if {[dict size $::parts] == 0} {
  fail "no clock tree found"
}
puts [format "PASS %s: clock network and flop clock pins %.3f mW" $name [expr {1e3 * $network}]]
