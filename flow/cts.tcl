# balance the built tree before the port budgets follow it
source $::env(CLOCK_BALANCE_TCL)

# port budgets follow the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
