# Late memory clock in one channel
# A center bank's clock pin in the third copy gets 0.45 ns of extra wire
# delay, which puts it past the latest register of its channel by more than
# the channel's skew allows, while the block's insertion stays within 5.1 ns.
set memories {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_1P_512x64*"] {
  if {[string match u_channel2/* [get_full_name $cell]]} {
    lappend memories [get_full_name $cell]
  }
}
set clock_pin [get_pins [lindex [lsort $memories] 0]/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 0.45
