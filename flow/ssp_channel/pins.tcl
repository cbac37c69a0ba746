# Channel pins

# Put every pin on the south edge east of the macro column, in interface
# groups from west to east: the profile return beside the bin banks, the clock
# and reset, the table load, the descriptor and the test pins. A pin under the
# column sends its net straight across the macros, where Metal2 and Metal4 are
# blocked.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the column's east edge, halo included
set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set east [[$inst getBBox] xMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set east [expr {$east + [$halo xMax]}]
  }
  set column_east [expr {max($column_east, $east)}]
}

# Share the edge east of the column by fraction
set from_x [expr {($column_east + 10 * $dbu) / double($dbu)}]
set to_x [expr {([$die xMax] - 10 * $dbu) / double($dbu)}]
set span [expr {$to_x - $from_x}]
puts [format "pins from %.2f to %.2f um" $from_x $to_x]

set interfaces {
  0.00 0.18 {cprof_valid cprof_ready cprof_last cprof_data[*]}
  0.18 0.24 {core_clk core_rst_n}
  0.24 0.46 {cload_valid cload_ready cload_last cload_data[*]}
  0.46 0.86 {cdesc_valid cdesc_ready cdesc_last cdesc_data[*]}
  0.86 1.00 {test_mode scan_en scan_in[*] scan_out[*] mbist_en mbist_done mbist_fail}
}

foreach {from to names} $interfaces {
  set region [format "bottom:%.2f-%.2f" [expr {$from_x + $from * $span}] [expr {$from_x + $to * $span}]]
  set_io_pin_constraint -region $region -pin_names [get_ports $names] -group -order
}
