source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TRIAL_SCRIPTS)/measure.tcl
if {[info exists ::env(Q_PRE)]} { foreach f $::env(Q_PRE) { source $f } }
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
puts "CTS ARGS $::env(CTS_ARGS)"
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
clock_summary tree
if {[info exists ::env(Q_POST)]} { foreach f $::env(Q_POST) { source $f } }
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary post
orfs_write_db $::env(RESULTS_DIR)/q_cts.odb
if {[info exists ::env(Q_GRT)]} {
  source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl
  foreach f $::env(Q_GRT) { source $f }
  global_route -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
  clock_summary grt
  orfs_write_db $::env(RESULTS_DIR)/q_grt.odb
}
