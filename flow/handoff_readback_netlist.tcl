set name "handoff_readback $::env(READBACK_NETLIST)"

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

set netlist $::env(READBACK_VIEWS)/$::env(READBACK_NETLIST)
if {![file exists $netlist]} {
  fail "$netlist missing"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $netlist
if {![link_design irc_combiner]} {
  fail "link_design failed"
}
set cells [get_cells *]
set macros [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
puts "instances [llength $cells], macros [llength $macros], ports [llength [get_ports *]]"
if {[llength $macros] != 8} {
  fail "[llength $macros] sram instances, not 8"
}

# parasitics of each corner on this netlist
# the extraction has no net for a pin that drives no wire (an unused output, an unread input port,
# a supply port), which the annotation report lists with the rest, so each listed driver is sorted
proc driver_class {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {$name in {VDD VSS}} {
      return supply
    }
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      return unknown
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    return unconnected
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    return "no load"
  }
  return wire
}

set bad 0
foreach spef $::env(READBACK_SPEFS) {
  if {![file exists $spef]} {
    fail "$spef missing"
  }
  read_spef $spef
  puts "spef [file tail $spef]"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set classes {}
  set listed 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      puts [string trim $line]
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      if {$partial ne "" && $count > 0} {
        incr bad
        puts "  $count drivers partially annotated"
      }
      continue
    }
    set driver [string trim $line]
    if {$driver eq "" || $section ne "unannotated"} continue
    incr listed
    set class [driver_class $driver]
    dict incr classes $class
    if {$class in {wire unknown}} {
      incr bad
      puts "  unannotated driver of a wire: $driver"
    }
  }
  dict for {class count} $classes {
    puts "  unannotated, $class: $count"
  }
}
if {$bad} {
  fail "$bad drivers of a wire without parasitics"
}
puts "PASS $name: linked, [llength $cells] instances[expr {[llength $::env(READBACK_SPEFS)] ? ", every driver of a wire annotated" : ""}]"
