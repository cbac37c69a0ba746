# Channel partition, scan shift mode

# Scan clock on the core clock pin
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift with the reset held off
# Holding scan_en at 1 leaves its own paths untimed. The top's flat timing
# check releases it and times it from the tester through every channel.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]

source constraints/ssp_channel.common.sdc

# Every data port on the scan clock
# The tester drives and strobes the top's pins 10 ns from the scan clock edge, and the top's wiring to a channel
# takes at most another 10 ns, so a channel port has half the scan period outside.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] cdesc_valid cdesc_data[*] cdesc_last cload_valid cload_data[*] cload_last cprof_ready}]
set_input_delay {*}$scan_outside -max 20.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set data_outputs [get_ports {scan_out[*] cdesc_ready cload_ready cprof_valid cprof_data[*] cprof_last mbist_done mbist_fail}]
set_output_delay {*}$scan_outside -max 20.0 $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# BIST request
# The pin is asynchronous and feeds only its synchronizer, so it keeps the bound of the functional mode and no
# hold check.
set_max_delay -ignore_clock_latency [expr {$::env(PERIOD) - 5.5}] -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
