# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# lower layers carry pin access and rails, so they keep more spare capacity;
# set here rather than at the floorplan, because the placer reads them too
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# the flow's repair after global routing aims inside the limits by what detailed
# routing and extraction add
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.10

# a buffer that the repair puts over a macro can lie further from a free site than the
# default search reaches (DPL-0036 in run r12), so legalisation in this stage may move cells
# up to 1,200 um across and 200 um up or down
rename detailed_placement stage_detailed_placement
proc detailed_placement {args} {
  stage_detailed_placement -max_displacement {1200 200} {*}$args
}
