# NET LAYERS
# laypnr's set_net_routing holds the router and the repairs to the given
# layers for each net, and buffers that repair puts on such a net take them over.
set_net_routing -layers $net_layers [lmap net $layer_nets {sta::db_net_to_sta $net}]
