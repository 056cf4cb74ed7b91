# The flow has repaired slew, capacitance, setup and hold on global-route parasitics with the
# margins set ahead of global routing, then put in its antenna diodes. Repairing again after
# them stopped with EST-0104 in two trials, and so did the eco after a repair ahead of
# detailed routing in the route session, so the diodes' load is left to the ECO stage.

# the sram pins carry antenna gate area only in the run-time lef, so repair with margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# what routing starts from
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
