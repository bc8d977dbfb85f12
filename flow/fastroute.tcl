# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity for detailed routing. A reserve of 0.65 on Metal2 and 0.5
# on Metal3 left about 2,000 tracks of overflow round the SRAM bands, where
# every net that crosses a band runs, and 0.25 still left 14, so a tenth is
# kept on Metal2 and Metal3 and none above.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.0
