# Global routing layers

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep Metal2 and Metal3 free for pin access, which halves detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
