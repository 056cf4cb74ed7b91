source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TRIAL_SCRIPTS)/measure.tcl
source $::env(TRIAL_SCRIPTS)/procs.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary start
foreach f $::env(Q_POST) { source $f }
estimate_parasitics -placement
clock_summary post
orfs_write_db $::env(RESULTS_DIR)/q_trim.odb
if {[info exists ::env(Q_GRT)]} {
  foreach f $::env(Q_GRT) { source $f }
  global_route -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
  clock_summary grt
}
