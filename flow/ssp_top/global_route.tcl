# Top global routing

# Route the clock tree on Metal4 and Metal5 only, where its wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Give back some Metal2 and Metal3
# The top's cells fill about a seventh of its free area, so pin access needs
# less of those layers than in the channel.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3

# Put antenna diodes at the channels
source [file join [file dirname [info script]] antenna.tcl]
