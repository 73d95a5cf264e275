set core_aspect 2.0
set core_utilization 0.60
set macro_halo 2.0
set pin_layer_ns M5
set pin_layer_ew M4
set routing_layers M2-M7
set clock_routing_layers M4-M7
set core_size {213.84 106.92}
set core_margin 2.16
