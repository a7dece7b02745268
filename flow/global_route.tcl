source [file join $::env(PROJECT_DIR) flow cell_padding.tcl]

# the repair after global route times both modes, as after the tree; a picture of the congestion alone
# needs no timing
if {[info exists ::env(FLOW_SDC)]} {
    source [file join $::env(PROJECT_DIR) flow modes.tcl]
}

# capacity
# Pins crowd met1 and met2, so those keep the most room back.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
