set name clock_slew

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

foreach key {CLOCK_DB CLOCK_SDC CLOCK_SPEF CLOCK_MODE CLOCK_CORNER CLOCK_OUT PDK_ROOT VIEWS_DIR} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail "$key not set"
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set name "clock_slew $mode $corner"
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib]
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF) {*}$libraries] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}

# design, corner and mode
read_db $::env(CLOCK_DB)
foreach library $libraries {
  read_liberty $library
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  fail "read_spef: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "the sdc defines no clock"
}

file mkdir $::env(CLOCK_OUT)
set base $::env(CLOCK_OUT)/${mode}_$corner

# limits as the loaded sdc holds them
set design_limit ""
set path_limits {}
write_sdc $base.sdc
set stream [open $base.sdc]
foreach line [split [read $stream] \n] {
  regexp {^set_max_transition ([-+.0-9eE]+) \[current_design\]$} $line -> design_limit
  if {![regexp {^set_max_transition -clock_path (.*) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> options clock_names]} continue
  set value [lindex $options end]
  set edges [expr {"-rise" in $options ? "rise" : ("-fall" in $options ? "fall" : "rise fall")}]
  foreach clock_name $clock_names {
    foreach rise_fall $edges {
      dict set path_limits $clock_name $rise_fall $value
    }
  }
}
close $stream
if {![string is double -strict $design_limit]} {
  fail "no set_max_transition on the design in $::env(CLOCK_SDC)"
}

# pin limits of the liberty
set liberty_limits {}
foreach library $libraries {
  set stream [open $library]
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"?([^";\s]*)} $line -> unit] && $unit ne "1ns"} {
      fail "time unit $unit in $library"
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^"\s)]+)} $line -> cell]} {
      set pin ""
    }
    regexp {^\s*pin\s*\(\s*"?([^"\s)]+)} $line -> pin
    if {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-+.0-9eE]+)} $line -> value]} {
      dict set liberty_limits $cell/$pin $value
    }
  }
  close $stream
}

proc carries {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# clock network, forward from each source to the register clock pins
set scene [sta::cmd_scene]
set pin_clocks {}
set objects {}
set passed {}
set stats {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set clock_name [get_name $clock]
  set pending [get_property $clock sources]
  set seen {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set pin [lindex $pending $index]
    if {[$pin is_driver]} {
      set next {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ![$other is_top_level_port]} {
          lappend next $other
        }
      }
      $iterator finish
      if {[llength $next] > 0 && ![sta::parasitics_annotated $pin $scene]} {
        fail "no parasitics for the net of [get_full_name $pin] in $::env(CLOCK_SPEF)"
      }
    } else {
      set next [get_pins -of_objects [$pin instance] -filter "direction == output"]
    }
    foreach other $next {
      set other_name [get_full_name $other]
      if {[dict exists $seen $other_name]} continue
      if {![carries $other $clock_name]} continue
      dict set seen $other_name 1
      dict lappend pin_clocks $other_name $clock_name
      dict set objects $other_name $other
      lappend pending $other
      if {[$other is_driver]} {
        dict set passed [get_full_name [$other instance]] 1
      }
    }
  }

  # sta's own register clock pins must all lie on the walk
  set registers [all_registers -clock $clock -clock_pins]
  if {[llength $registers] == 0} {
    fail "$clock_name reaches no register clock pin"
  }
  set missed 0
  foreach register $registers {
    if {[carries $register $clock_name] && ![dict exists $seen [get_full_name $register]]} {
      incr missed
      set missed_name [get_full_name $register]
    }
  }
  if {$missed > 0} {
    fail "$missed register clock pins of $clock_name off the walked network, such as $missed_name"
  }
  dict set stats $clock_name [dict create tree 0 gate 0 register 0 macro 0 other 0 over 0 worst 0 pin -]
}
if {[dict size $pin_clocks] == 0} {
  fail "no clock pin found"
}

# slew at every pin against the sdc limit
set table [open $base.tsv w]
puts $table "pin\tclocks\tkind\tcell\trise_ns\tfall_ns\tlimit_ns\tliberty_ns"
set worst 0
set worst_pin -
set over {}
set tighter 0
set tightest ""
set liberty_over {}
dict for {pin_name clock_names} $pin_clocks {
  set pin [dict get $objects $pin_name]
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  set lib_cell [get_lib_cells -of_objects $instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind tree
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[dict exists $passed [get_full_name $instance]]} {
    set kind gate
  } else {
    set kind other
  }

  set slews {}
  set margin ""
  foreach rise_fall {rise fall} {
    set slew [get_property $pin slew_max_$rise_fall]
    if {![string is double -strict $slew]} {
      fail "no $rise_fall slew at $pin_name"
    }
    set limit $design_limit
    foreach clock_name $clock_names {
      if {[dict exists $path_limits $clock_name $rise_fall]} {
        set limit [expr {min($limit, [dict get $path_limits $clock_name $rise_fall])}]
      }
    }
    dict set slews $rise_fall $slew
    if {$margin eq "" || $slew - $limit > $margin} {
      set margin [expr {$slew - $limit}]
      set pin_limit $limit
    }
  }
  set slew [expr {max([dict get $slews rise], [dict get $slews fall])}]
  if {$margin > 0} {
    lappend over [list $slew $pin_limit $pin_name]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin_name
  }
  foreach clock_name $clock_names {
    dict update stats $clock_name row {
      dict incr row $kind
      if {$slew > [dict get $row worst]} {
        dict set row worst $slew
        dict set row pin $pin_name
      }
      if {$margin > 0} {
        dict incr row over
      }
    }
  }

  # the liberty's own limit is reported where it is tighter, not enforced
  set liberty_limit -
  set lib_pin [get_property $pin lib_pin_name]
  if {[dict exists $liberty_limits $cell/$lib_pin]} {
    set liberty_limit [dict get $liberty_limits $cell/$lib_pin]
    if {$liberty_limit < $pin_limit} {
      incr tighter
      if {$tightest eq "" || $liberty_limit < $tightest} {
        set tightest $liberty_limit
      }
      if {$slew > $liberty_limit} {
        lappend liberty_over [list $slew $liberty_limit $pin_name]
      }
    }
  }
  puts $table [join [list $pin_name [join $clock_names ,] $kind $cell \
    [format %.4f [dict get $slews rise]] [format %.4f [dict get $slews fall]] $pin_limit $liberty_limit] \t]
}
close $table

# report
set unclocked 0
foreach register [all_registers -clock_pins] {
  if {[llength [get_property $register clocks]] == 0} {
    incr unclocked
  }
}
puts "$mode $corner, limit [format %.3f $design_limit] ns from the sdc on the design"
if {[dict size $path_limits] > 0} {
  puts "clock path limits from the sdc: $path_limits"
}
puts [format "%-10s %6s %6s %9s %6s %6s %6s %9s  %s" clock tree gate register macro other over worst_ns pin]
dict for {clock_name row} $stats {
  puts [format "%-10s %6d %6d %9d %6d %6d %6d %9.3f  %s" $clock_name {*}[dict values $row]]
}
puts "$unclocked register clock pins carry no clock, not checked"
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 2] {
  lassign $item slew limit pin_name
  puts [format "slew %.3f ns over %.3f ns at %s" $slew $limit $pin_name]
}
if {$tighter > 0} {
  puts [format "liberty limit tighter than the sdc at %d pins, down to %.3f ns, %d of them over it" $tighter $tightest [llength $liberty_over]]
} else {
  puts "liberty limit tighter than the sdc at no pin"
}
foreach item [lrange [lsort -real -decreasing -index 0 $liberty_over] 0 2] {
  lassign $item slew limit pin_name
  puts [format "slew %.3f ns over the liberty's %.3f ns at %s" $slew $limit $pin_name]
}

set result [format "%d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  [dict size $pin_clocks] $worst $worst_pin $design_limit [llength $over]]
if {[llength $over] > 0} {
  fail $result
}
puts "PASS $name: $result"
