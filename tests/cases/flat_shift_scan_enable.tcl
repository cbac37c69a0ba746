# Slow scan enable
# The wire from the scan_en pin takes 30 ns, so the scan enable misses the
# next scan clock edge at every register.
set net [get_nets -of_objects [get_ports scan_en]]
set_assigned_delay -from [get_ports scan_en] -to [get_pins -of_objects $net -filter "direction == input"] 30.0
