# Slow scan enable
# The wire from the scan_en pin takes 30 ns in both scenes, so the scan
# enable misses the next scan clock edge at every register.
set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
foreach scene [sta::scenes] {
  set_assigned_delay -net -scene $scene -from [get_ports scan_en] -to $loads 30.0
}
