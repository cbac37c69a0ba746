# Channel partition, all modes

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drive and load every port
# The partition's timing views are written without drivers, because the top's
# own cells and clock tree drive every pin.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
