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
