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

close $summary

if {[llength $errors] > 0} {
  fail [join $errors {; }]
}
puts "PASS $name: utilization $utilization%"
