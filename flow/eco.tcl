# routed-database eco: slew, capacitance, setup and hold repaired on extracted wires,
# then every signal net routed again
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::eco_dir $::env(RESULTS_DIR)/eco
file mkdir $::eco_dir

# extraction per corner, with the via resistances that sign-off uses
set ::rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules.$rc.calibre
    write_spef $::eco_dir/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/$corner.spef
  }
}
extract_corners

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# snapshot of every instance, to count what the eco changes
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# repair
set_dont_use $::env(ECO_DONT_USE_CELLS)
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# port registers far ahead of the mean clock arrival take a few clock buffers, because
# sign-off holds every register on a port path within 0.5 ns of that mean
set port_pins [concat \
  [get_fanout -from [get_ports {smp_* s_axi_* scan_in*}] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set delayed 0
foreach clock [all_clocks] {
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set registers [dict create]
  foreach pin $port_pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict set registers $name [dict get $clock_pins $name]
    }
  }
  if {[dict size $registers] == 0} continue
  set edge [$clock time rise]
  set total 0.0
  dict for {name pin} $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise] - $edge}]
  }
  set mean [expr {$total / [dict size $registers]}]
  dict for {name pin} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    set before_ns [expr {[get_property $pin arrival_max_rise] - $edge}]
    for {set added 0} {$added < 6} {incr added} {
      if {[get_property $pin arrival_max_rise] - $edge > $mean - 0.3} break
      set buffer [odb::dbInst_create $block $delay_master eco_clock_delay_$delayed]
      set net [odb::dbNet_create $block eco_clock_delay_net_$delayed]
      $net setSigType CLOCK
      set source [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      $iterm connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr delayed
    }
    if {$added > 0} {
      puts [format "eco: %s %s clock from %.3f to %.3f ns, port mean %.3f ns" [get_name $clock] $name \
        $before_ns [expr {[get_property $pin arrival_max_rise] - $edge}] $mean]
    }
  }
}
puts "eco: $delayed clock buffers ahead of port registers"

# every signal net is routed again, because the router reads some of its own earlier
# wires as diagonal (DRT-1010) and finds no access to pins beside them (DRT-1231)
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# diodes go in ahead of the repair, so that it sees their load
repair_antennas -iterations 5 -ratio_margin 30

# nets whose pins changed since the extraction (diodes, clock delay buffers) and nets that
# the repair adds or changes take global-route estimates; the rest keep the extracted wires.
# The old wires of a changed net end short of its new pins, so that a net with many new
# diodes read as fast as before and missed the slew limit after routing.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set listing [open $::eco_dir/changed_nets.txt w]
puts $listing [join [dict keys $changed_nets] "\n"]
close $listing
puts "eco: [dict size $changed_nets] nets changed before the repair take global-route estimates"
set spef_filter [file join [file dirname $::env(PRE_DENSITY_FILL_TCL)] spef_drop_nets.py]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [exec python3 $spef_filter $::eco_dir/$corner.spef $::eco_dir/${corner}_kept.spef \
    $::eco_dir/changed_nets.txt]
  read_spef -corner $corner $::eco_dir/${corner}_kept.spef
}
global_route -start_incremental -allow_congestion
# diodes that later antenna rounds add load the nets again: a margin of 20 left 76 pins
# over the limit at sign-off, so the repair aims at half the limit
repair_design -slew_margin 50 -cap_margin 20
report_check_types -max_slew -max_capacitance -violators
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
# routing every net again moves clock and data wires: a hold margin of 0.05 ns on the
# estimates left one scan path 8 ps short at ff after routing (run signoff-eco2)
repair_timing -hold -hold_margin 0.10 -skip_pin_swap
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
    incr changed
  }
}
puts "eco: $changed instances added, moved or changed"

# detailed route and antennas
set route_args [list -save_guide_updates -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
detailed_route {*}$route_args
# diodes on an SRAM input reach its side-area ratio only slowly (one net stayed 0.2% over
# after three plain rounds in run eco2-d30), so later rounds aim 20% under the limit
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco left unrouted nets"
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect

# no extraction from here on: extract_parasitics drops the router's min-area patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# hold repaired again on an extraction of the routed result, with only its own nets routed
source [file join [file dirname [file normalize [info script]]] eco_hold.tcl]
