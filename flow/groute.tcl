# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# lower layers carry pin access and rails, so they keep more spare capacity;
# set here rather than at the floorplan, because the placer reads them too
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# the platform sets the clock layers at the floorplan only, and the router does not keep them;
# without them the trunk nets of 1.0's tree ran up to 740 um on met1 and met2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the flow's repair after global routing aims inside the limits by what detailed
# routing and extraction add
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.10
