# Channel pins

# Put every pin on the south edge, facing the top's logic strip, in interface
# groups from west to east: the profile return under the bin banks, the table
# load, the clock and reset at the middle as the root of the tree, the
# descriptor, and the test pins at the east end.
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

set interfaces {
  0.02 0.30 {cprof_valid cprof_ready cprof_last cprof_data[*]}
  0.30 0.48 {cload_valid cload_ready cload_last cload_data[*]}
  0.48 0.52 {core_clk core_rst_n}
  0.52 0.80 {cdesc_valid cdesc_ready cdesc_last cdesc_data[*]}
  0.80 0.98 {test_mode scan_en scan_in[*] scan_out[*] mbist_en mbist_done mbist_fail}
}

foreach {from to names} $interfaces {
  set region [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
  set_io_pin_constraint -region $region -pin_names [get_ports $names] -group -order
}
