# the sram pins carry antenna gate area only in the run-time lef, so repair with margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
