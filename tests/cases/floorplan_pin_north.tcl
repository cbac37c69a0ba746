# Last-beat profile pin moved to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name cprof_last -layer Metal2 -pin_size {0.2 1.0} \
  -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0 - 0.5}]] -force_to_die_boundary
