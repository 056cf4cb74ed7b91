# Not part of the flow or CI: kept for the layouts that needed it. It ran as the ECO
# stage's last step (make eco-sweep) up to the commit named in the README, and removes
# nothing on the layouts of the current netlist.
# Last step of the ECO stage, in a session of its own on the last round's database.
# flow/scan_stitch.tcl connects each scan_out port to its chain and removes the tie cell that
# drove it, but synthesis had put a buf_4 between that tie and the port, and the buffer, its
# tie and the old net, which keeps the port's name, stayed. The netlist writer then names
# that net as the port, and sign-off's structure check reads two drivers on each scan_out
# port (run signoff-clean-46b). A net that bears a port's name without being the port's net,
# and reaches no load, is removed here with the cells that drive only it, back to the tie.
# Cells that the tree leaves without loads on purpose (clkload*) are not touched. Fill goes
# into the freed sites in the next step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ghost nets: a port's name, not the port's net, no load
set work {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet] && [loads $net] == 0} {
    lappend work $net
  }
}
set removed {}
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set name [$net getName]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    # a driver goes only if nothing else of it is used; its input nets are looked at next
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName]) driving $name"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[loads $input] == 0} {
        lappend work $input
      }
    }
  }
}
foreach line $removed {
  puts "eco sweep: removed $line"
}
puts "eco sweep: [llength $removed] cells removed"
if {[llength $removed] > 16} {
  utl::error FLW 940 "eco sweep: [llength $removed] cells removed, more than the eight scan_out ties and their buffers"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
close [open $::env(RESULTS_DIR)/eco/sweep_ok w]
