# The ECO stage: a session of its own on the router's saved database (eco/routed.odb),
# which writes the patched database as 5_2_route.odb for the fill and final steps.
# flow/eco_stage.sh runs it through the flow's own environment, in the flow and for
# make eco alike, so that both start from the same file in the same kind of session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco/routed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
# written last, so that a stage that stopped early is seen as failed
close [open $::env(RESULTS_DIR)/eco/stage_ok w]
