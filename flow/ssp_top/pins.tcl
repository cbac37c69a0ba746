# Top pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spine_west [expr {[[[$block findInst u_channel1] getBBox] xMax] / $dbu}]
set spine_east [expr {[[[$block findInst u_channel2] getBBox] xMin] / $dbu}]
set strip_top [expr {[[[$block findInst u_channel0] getBBox] yMin] / $dbu}]
set centre [expr {[[$block getDieArea] dx] / (2 * $dbu)}]

# Host interfaces on the north edge of the spine
# The descriptor faces its distribution, the table load the middle, and the
# register port the weight table on the spine's east side.
set width [expr {$spine_east - $spine_west - 10}]
set x [expr {$spine_west + 5}]
foreach share {0.43 0.22 0.35} names {
  {desc_valid desc_ready desc_data[*]}
  {tload_valid tload_ready tload_last tload_data[*]}
  {s_axil_*}
} {
  set end [expr {$x + $share * $width}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x $end] -pin_names [get_ports $names] -group -order
  set x $end
}

# Profile output on the south edge between the ping-pong buffers
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$centre - 55}] [expr {$centre + 55}]] \
  -pin_names [get_ports {prof_valid prof_ready prof_last prof_data[*]}] -group -order

# Clocks, resets and test pins on the west edge of the strip
foreach {from to names} {
  0.05 0.40 {test_mode scan_en scan_in[*]}
  0.40 0.60 {core_clk reg_clk scan_clk core_rst_n reg_rst_n}
  0.60 0.95 {scan_out[*] mbist_en mbist_done mbist_fail}
} {
  set region [format "left:%.2f-%.2f" [expr {$from * $strip_top}] [expr {$to * $strip_top}]]
  set_io_pin_constraint -region $region -pin_names [get_ports $names] -group -order
}
