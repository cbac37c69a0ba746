# Top global routing

# Route the clock tree on Metal4 and Metal5 only, where its wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Put antenna diodes at the channels
source [file join [file dirname [info script]] antenna.tcl]
