# slow-corner timing of a flow stage, for the run records
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(STAGE_ODB)

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(PROJECT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(STAGE_SPEF)
} elseif {$::env(PARASITICS) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
