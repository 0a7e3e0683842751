# Clock net layers

# Keep the trunk nets on M6 and M7 and the leaf nets on M2 to M5, net by net.
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
set_net_routing -layers M2-M5 [get_nets $::leaf_nets]
