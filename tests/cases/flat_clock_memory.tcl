# Late memory clock in one channel
# A center bank's clock pin in the third copy gets 1 ns of extra wire delay,
# which moves it far from every register of its channel.
set memories {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_1P_512x64*"] {
  if {[string match u_channel2/* [get_full_name $cell]]} {
    lappend memories [get_full_name $cell]
  }
}
set clock_pin [get_pins [lindex [lsort $memories] 0]/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -from $driver -to $clock_pin 1.0
