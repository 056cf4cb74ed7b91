# One round of the ECO stage in a session of its own, on ECO_INPUT (a database under the
# results folder): the router's saved database for the first round, the patched database
# of the round before for the next. flow/eco_stage.sh runs the rounds through the flow's own
# environment, in the flow and for make eco alike.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_TCL)
# written last, so that a round that stopped early is seen as failed
close [open $::env(RESULTS_DIR)/eco/round$::env(ECO_ROUND)/ok w]
