foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set model $::env(HANDOFF_MODEL)
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $model

# write_timing_model sets the sdc's derates aside while it works, so its setup and hold arcs
# miss the derated clock and data paths. The same margins are measured here with and without
# derates: the first must equal the model's, and the second replaces them.
proc port_arrival {port rf side} {
  set key [list [get_full_name $port] $rf $side]
  if {![dict exists $::port_arrivals $key]} {
    sta::redirect_string_begin
    report_checks -${rf}_from $port -path_delay $side -format full -digits 6
    set report [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[\^v]\s+\S+ \(in\)} $report -> time]} {
      error "no arrival at [get_full_name $port] in\n$report"
    }
    dict set ::port_arrivals $key [expr {$time * 1e-9}]
  }
  return [dict get $::port_arrivals $key]
}

# the driver's delay at a clock port, early and late, which the chip adds again
proc clock_port_delays {} {
  set ::clock_ports {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "model_launch"} continue
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_checks -from $clock -to $clock -path_delay max -format full_clock_expanded -digits 6
    set report [sta::redirect_string_end]
    set split [string first "data arrival time" $report]
    set pattern "(\\S+)\\s+\\S+\\s+\\^\\s+[string map {[ \\[ ] \\]} $port] \\(in\\)"
    if {$split < 0 || ![regexp $pattern [string range $report 0 $split] -> late]
        || ![regexp $pattern [string range $report $split end] -> early]} {
      error "no drive delay at $port in\n$report"
    }
    dict set ::clock_ports $name [dict create max [expr {$late * 1e-9}] min [expr {$early * 1e-9}]]
  }
}

# launch side of an analysis: late for max, early for min; the capture side takes the other
proc clock_port_delay {clock side} {
  if {![dict exists $::clock_ports $clock]} {
    return 0.0
  }
  return [dict get $::clock_ports $clock $side]
}

proc input_margins {label} {
  set ::port_arrivals {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end target_clk_edge] eq "NULL"} continue
        lappend ends [list [$end min_max] [get_name [$end target_clk]] [$end data_arrival_time] [$end target_clk_delay] [$end margin]]
      }

      # the report below starts a search of its own, which frees the path ends above
      foreach end $ends {
        lassign $end side clock data latency check
        set data [expr {$data - [port_arrival $port $rf $side]}]
        set latency [expr {$latency - [clock_port_delay $clock [expr {$side eq "max" ? "min" : "max"}]]}]
        set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list $label $name $clock $rf $side]
        if {![dict exists $::margins $key] || $margin > [dict get $::margins $key]} {
          dict set ::margins $key $margin
        }
      }
    }
  }
}

# clock-to-output delay at each load of the model's tables
proc output_delays {label loads out} {
  foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -unconstrained -group_path_count 10 -endpoint_path_count 1] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq "" || [get_name $clock] eq "model_launch"} {
            error "$name has a path that no block clock launches"
          }
          set arrival [expr {[$end data_arrival_time] - [clock_port_delay [get_name $clock] [$end min_max]]}]
          puts $out [join [list $label output $name [get_name $clock] $rf [$end min_max] $load [format %.6f [expr {$arrival * 1e9}]]] \t]
        }
      }
    }
  }
}

set stream [open $model]
set text [read $stream]
close $stream
set loads [lsort -real -unique [concat {*}[lmap {all axis} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {split [string map {" " ""} $axis] ,}]]]

# launched at zero on the longest period, so that every capture edge follows the launch
create_clock -name model_launch -period [tcl::mathfunc::max {*}[lmap clock [all_clocks] {get_property $clock period}]]
set_input_delay 0 -clock model_launch [all_inputs -no_clocks]
set figures [open $::env(HANDOFF_FIGURES) w]

# as the model was written
unset_timing_derate
set ::margins {}
set ::clock_ports {}
input_margins underated
output_delays underated $loads $figures

# as sign-off times the block, with the specified driver on each data input
read_sdc $::env(HANDOFF_DERATES)
read_sdc $::env(HANDOFF_DRIVERS)
clock_port_delays
input_margins derated
output_delays derated $loads $figures
dict for {key margin} $::margins {
  puts $figures [join [list [lindex $key 0] input {*}[lrange $key 1 end] - [format %.6f [expr {$margin * 1e9}]]] \t]
}
close $figures

# provenance, the derates and the sram caveat ahead of the library group
set header $::env(HANDOFF_LIB).header
set out [open $header w]
puts $out "  $design at $::env(HANDOFF_CORNER), written by write_timing_model and flow/handoff_lib_derate.py"
puts $out "  from flow/handoff_lib.tcl"
foreach line [split [string trim [exec cat $::env(HANDOFF_SOURCE)]] \n] {
  if {[regexp {^(run|database|commit) } $line]} {
    puts $out "  $line"
  }
}
puts $out "  The SRAM sky130_sram_1kbyte_1rw1r_32x256_8 has a typical-only Liberty view, which this"
puts $out "  corner also uses, so every figure here through the SRAM macros is an estimate."
close $out
exec python3 flow/handoff_lib_derate.py $model $::env(HANDOFF_FIGURES) \
  $::env(HANDOFF_DERATES) $header $::env(HANDOFF_LIB) >@ stdout 2>@ stderr
file delete $header
puts "wrote $::env(HANDOFF_LIB)"
