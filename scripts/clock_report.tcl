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

# clock path slew limits as the sdc set them
set limits {}
set written [file join $::env(CLOCK_OUT) $::env(CLOCK_MODE)_$::env(CLOCK_CORNER)_written.sdc]
write_sdc $written
set stream [open $written]
foreach line [split [read $stream] \n] {
  if {![regexp {^set_max_transition -clock_path (.*) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> options clock_names]} continue
  set value [lindex $options end]
  set edges [expr {"-rise" in $options ? "rise" : ("-fall" in $options ? "fall" : "rise fall")}]
  foreach clock_name $clock_names {
    foreach rise_fall $edges {
      dict set limits $clock_name $rise_fall $value
    }
  }
}
close $stream

# every pin of each limited tree, from the register clock pins back to the source
set slews [open $base.slew.tsv w]
puts $slews "pin\tclock\tslew_ns\tlimit_ns"
set over 0
set checked 0
dict for {clock_name clock_limits} $limits {
  set clock [get_clocks $clock_name]
  set seen [dict create]
  set pending [get_pins -quiet [all_registers -clock $clock -clock_pins] -filter "is_clock == 1"]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set pin [lindex $pending $index]
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} continue
    dict set seen $pin_name 1
    set worst 0
    set worst_limit ""
    dict for {rise_fall limit} $clock_limits {
      set slew [get_property $pin slew_max_$rise_fall]
      if {![string is double -strict $slew]} {
        fail "no slew at $pin_name"
      }
      if {$worst_limit eq "" || $slew - $limit > $worst - $worst_limit} {
        set worst $slew
        set worst_limit $limit
      }
    }
    incr checked
    puts $slews "$pin_name\t$clock_name\t[format %.3f $worst]\t$worst_limit"
    if {$worst > $worst_limit} {
      incr over
      if {$over <= 3} {
        puts [format "slew %.3f ns over %s ns at %s (%s)" $worst $worst_limit $pin_name $clock_name]
      }
    }

    # driver of this pin's net, then the driver cell's clock inputs
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen net:[get_full_name $net]]} continue
    dict set seen net:[get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pending $driver
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[get_property $input is_clock]} {
          lappend pending $input
        }
      }
    }
  }
}
close $slews
close $summary

if {[dict size $limits] == 0} {
  set slew_result "no clock path slew limit in the sdc"
} else {
  set slew_result "$checked clock tree pins against [join [dict keys $limits] {, }] limits, $over over"
}
if {$over > 0} {
  lappend errors "$over clock tree pins over the slew limit"
}
if {[llength $errors] > 0} {
  fail "[join $errors {; }] ($slew_result)"
}
puts "PASS $name: utilization $utilization%, $slew_result"
