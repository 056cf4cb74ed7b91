# repair_design skips nets under case analysis, and test_mode runs from the south gap to the
# reset synchronizers; free it for this repair only, since later stages read the sdc again
unset_case_analysis [get_ports test_mode]
