set name clock_report

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

foreach key {CLOCK_DB CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail "$key not set"
  }
}
set name "clock_report $::env(CLOCK_MODE) $::env(CLOCK_CORNER)"
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC)] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# design and corner
read_db $::env(CLOCK_DB)
read_liberty $cells/sky130_fd_sc_hd__$::env(CLOCK_CORNER).lib
read_liberty $sram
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

file mkdir $::env(CLOCK_OUT)
set base $::env(CLOCK_OUT)/$::env(CLOCK_MODE)_$::env(CLOCK_CORNER)
set summary [open $base.tsv w]
puts $summary "item\tclock\tsinks\tcount\tmin_ns\tmean_ns\tmax_ns\tskew_ns"
puts "$::env(CLOCK_MODE) $::env(CLOCK_CORNER), parasitics from $parasitics"

# utilization
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  fail "no core area"
}
set utilization [format %.1f [expr {100.0 * $area / $core_area}]]
puts $summary "utilization_pct\t-\t-\t-\t-\t$utilization\t-\t-"
puts [format "%-16s %s%%" utilization $utilization]

# latency at register clock pins, late arrival of the rising edge
puts [format "%-10s %-7s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
set errors {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [$clock time rise]
  set groups [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend groups $kind $pin
  }
  if {[llength [dict get $groups flops]] == 0} {
    lappend errors "$clock_name reaches no flop"
  }
  dict for {kind pins} $groups {
    if {[llength $pins] == 0} continue
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set reached [expr {[string is double -strict $arrival] && abs($arrival) < 1e6}]
      # the macros' unused read port clock is tied off
      if {!$reached && $kind eq "macros"} continue
      if {!$reached} {
        fail "no arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {$arrival - $edge}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set row [list $clock_name $kind [llength $arrivals] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
    puts $summary "latency\t[join $row \t]"
    puts [format "%-10s %-7s %6s %8s %8s %8s %8s" {*}$row]
  }
}

# tree cells by clock, from the port through every cell that passes the clock on
# a cell that drives nothing is a fault: it costs clock power and balances nothing that stays
proc tree_cells {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match *dlclkp* [$master getName]]} continue
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$output eq ""} continue
    set loads 0
    if {[$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$output getNet] getBTerms]]
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$loads == 0} {
      lappend ::tree_idle $name
      continue
    }
    dict incr ::tree_masters [string map {sky130_fd_sc_hd__ {}} [$master getName]]
    set ::tree_depth [expr {max($::tree_depth, $depth)}]
    if {[string match *dlybuf* [$master getName]] || [string match *delay* $name]} {
      incr ::tree_delay
    }
    tree_cells [$output getNet] [expr {$depth + 1}]
  }
}
set idle {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no $port pin on a net"
  }
  set ::tree_idle {}
  set ::tree_masters [dict create]
  set ::tree_depth 0
  set ::tree_delay 0
  tree_cells [$bterm getNet] 1
  set count [tcl::mathop::+ 0 {*}[dict values $::tree_masters]]
  puts $summary "tree_cells	$port	-	$count	-	-	-	-"
  puts $summary "tree_depth	$port	-	$::tree_depth	-	-	-	-"
  puts $summary "delay_cells	$port	-	$::tree_delay	-	-	-	-"
  puts $summary "idle_cells	$port	-	[llength $::tree_idle]	-	-	-	-"
  puts [format "%-10s tree cells %d, depth %d, delay cells %d, cells that drive nothing %d: %s" \
    $port $count $::tree_depth $::tree_delay [llength $::tree_idle] [lsort -dictionary -stride 2 -index 0 [dict get $::tree_masters]]]
  set idle [concat $idle $::tree_idle]
}
close $summary
if {[llength $idle]} {
  lappend errors "[llength $idle] clock tree cells drive nothing ([join [lrange [lsort $idle] 0 4] {, }][expr {[llength $idle] > 5 ? ", ..." : ""}])"
}

if {[llength $errors] > 0} {
  fail [join $errors {; }]
}
puts "PASS $name: utilization $utilization%"
