# hold patch on the routed eco database. The eco routes every net again, and the clock
# wires then come out faster than on the extraction that it repaired on: run signoff-eco3
# read a scan path 17 ps short at ff. This stage repairs hold on an extraction of the
# routed database itself and routes only the nets that it changes, so that the clock
# wires and latencies that the extraction measured stay as they are.
# Runs on the database in memory (the end of eco.tcl, or alone as PRE_DENSITY_FILL_TCL
# on a copy of an eco database) and writes 5_5_hold.odb.
set block [ord::get_db_block]
set ::hold_dir $::env(RESULTS_DIR)/eco_hold
file mkdir $::hold_dir
set ::hold_scripts [file dirname [file normalize [info script]]]
set ::hold_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

# extraction in a session of its own: extract_parasitics drops the router's min-area
# patches from the database that it runs in
proc hold_extract {odb} {
  write_db $odb
  foreach corner {slow fast} {
    file delete -force $::hold_dir/$corner.spef
  }
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_DIR) $::hold_dir
  exec $::hold_openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::hold_scripts/eco_extract.tcl >$::hold_dir/extract.log 2>@1
  foreach corner {slow fast} {
    if {![file exists $::hold_dir/$corner.spef]} {
      error "eco_hold: extraction wrote no $corner.spef"
    }
  }
}
proc hold_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::hold_dir/$corner.spef
  }
}

proc hold_instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}

set_dont_use $::env(ECO_DONT_USE_CELLS)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# the routed wires read from the extraction, new nets from global routing: with placement
# estimates under the extracted wires, repair_timing stops with EST-0104
hold_extract $::hold_dir/input.odb
remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
hold_read_parasitics
puts "eco_hold: before repair, on the extraction of the routed database"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -slack_max 0.06 -group_path_count 100 -endpoint_path_count 1 -format end

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [hold_instance_state $inst]
}

# only the new cells may move: every placed cell is locked around legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# 50 ps covers the spread between this extraction and sign-off's (3 ps on the scan
# path of run signoff-eco3) and the few wires that routing the new nets moves
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: every net of a new or moved cell, and on other changed cells only
# the nets of pins that the repair connected elsewhere (the endpoint keeps its clock wire)
set changed_nets [dict create]
set changed 0
proc hold_mark_net {name} {
  upvar changed_nets changed_nets
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [hold_instance_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $state 0 3]} {
    set old_pins [lindex [dict get $before $name] 4]
    dict for {pin net_name} [lindex $state 4] {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
        hold_mark_net $net_name
        if {[dict exists $old_pins $pin]} {
          hold_mark_net [dict get $old_pins $pin]
        }
      }
    }
  } else {
    dict for {pin net_name} [lindex $state 4] {
      hold_mark_net $net_name
    }
  }
}
puts "eco_hold: $changed instances added or changed, [dict size $changed_nets] nets routed again"
dict for {name net} $changed_nets {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_hold: the repair changed clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set route_args [list -save_guide_updates -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_5_hold_drc.rpt]
# The router reads some of the saved wires as violations, rips up nets there and then
# finds no access point on their pins (DRT-1231, on nets far from the patch). The wires
# of each net so named are destroyed and the route runs again. Where the route of the
# changed nets ends with markers (3 shorts on two rerouted nets in trials of this stage,
# stuck through every iteration and through a second route with the marked nets'
# wires destroyed), every signal wire is destroyed and routed again on the same guides;
# the clock wires stay.
proc hold_destroy_wire {net why} {
  puts "eco_hold: wires of [$net getName] destroyed ($why)"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
proc hold_detailed_route {route_args} {
  set block [ord::get_db_block]
  set reroutes 0
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    file delete -force $::env(REPORTS_DIR)/5_5_hold_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {[llength $pins] == 0} {
        error $message
      }
      foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco_hold: no instance for pin $pin"
        }
        hold_destroy_wire [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] \
          "attempt $attempt, no access to $pin"
      }
      continue
    }
    set report [open $::env(REPORTS_DIR)/5_5_hold_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    if {$markers == 0 || $reroutes >= 1} return
    incr reroutes
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco_hold: attempt $attempt left $markers markers; wires of all $destroyed routed signal nets destroyed"
  }
  error "eco_hold: detailed routing failed after [expr {$attempt - 1}] attempts"
}
# The router reads the saved wires of nets with the tree's non-default rule as spacing
# violations and routes those clock nets again (26 markers and 3 shorts left in a trial
# of this stage; none with the rule taken off): the rule is taken off for the route and
# put back after it, so that the clock wires stay as extracted.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco_hold: non-default rule off on [expr {[llength $ndr_nets] / 2}] nets for the route"
hold_detailed_route $route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  hold_detailed_route $route_args
  incr rounds
}
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log
if {![design_is_routed]} {
  error "eco_hold left unrouted nets"
}
set report [open $::env(REPORTS_DIR)/5_5_hold_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > 0} {
  error "eco_hold: detailed routing left $markers violations"
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect

# timing of the patched, routed database on its own extraction
hold_extract $::env(RESULTS_DIR)/5_5_hold.odb
hold_read_parasitics
puts "eco_hold: after routing, on the extraction of the patched database"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -slack_max 0.06 -group_path_count 100 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
