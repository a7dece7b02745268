source [file join $::env(PROJECT_DIR) flow cell_padding.tcl]

# capacity
# Pins crowd met1 and met2, so those keep the most room back.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
