# Top global routing

# Route the clock tree on Metal4 and Metal5 only, where its wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Give back some Metal2 and Metal3
# The top's cells fill about a seventh of its free area, so pin access needs
# less of those layers than in the channel. At 0.4 on Metal2, two nets from
# the strip to the spine went over the weight table's west edge, where no
# track is free, and left 5 gcells over capacity (run r30).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3

# Give back some Metal4 for the spine's north-south nets
# Below the pin rows, every net between the host pins and the strip passes
# the 236 um west of the weight table, which blocks Metal1 to Metal4 as the
# channels block every layer. Those rows are soft-blocked and hold few pins.
# With Metal2 at 0.5 and Metal4 at 0.15, 25 gcells there and over the table's
# edge stayed one wire over capacity after 30 extra iterations.
set_global_routing_layer_adjustment Metal4 0.1

# Put antenna diodes at the channels
source [file join [file dirname [info script]] antenna.tcl]
