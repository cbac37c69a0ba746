# Channel partition, functional mode

# Core clock
# The speed grade's period comes from the environment (PERIOD, in ns). Setup uncertainty is 3% of it, rounded up
# to the picosecond.
set core_period $::env(PERIOD)
set core_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Duty cycle
# The chip delivers core_clk at 45% to 55% high (Integration notes, Clocks). A path between a rising and a
# falling edge has half a period at 50%, and 5% of the period less at the worst duty cycle in either direction, so
# those paths carry it on top of the setup uncertainty. Hold is not affected: such a path is held against an edge
# half a period away.
set duty_allowance [expr {ceil(50.0 * $core_period) / 1000.0}]
set_clock_uncertainty -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] -setup \
  [expr {$core_uncertainty + $duty_allowance}]
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -setup \
  [expr {$core_uncertainty + $duty_allowance}]

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ssp_channel.common.sdc

# Streams from and to the top
# Each stream has a register at both ends, with the top's slice beside the channel. The top's side takes 40% of
# the period for its clock-to-output and the wire, and the channel keeps the rest for its own pin-to-register path.
set core_outside [at_mean_arrival core_clk]
set top_share [expr {0.4 * $core_period}]
set stream_inputs [get_ports {cdesc_valid cdesc_data[*] cdesc_last cload_valid cload_data[*] cload_last cprof_ready}]
set_input_delay {*}$core_outside -max $top_share $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set stream_outputs [get_ports {cdesc_ready cload_ready cprof_valid cprof_data[*] cprof_last}]
set_output_delay {*}$core_outside -max $top_share $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# BIST status
set_output_delay {*}$core_outside -max $top_share [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Scan chain ends
# Scan flops time their scan input in every mode, so the chain ends keep the boundary budget here too.
set_input_delay {*}$core_outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset and BIST request
# Both pins are asynchronous and feed only synchronizers. The top bounds its own pins to every first stage by one
# core period. The wire from the top's west pins to the far channel is about 6.5 mm, and buffered wire takes about
# 0.8 ns a millimetre, so the top keeps 5.5 ns and the channel gets the rest of the period. Hold is left out,
# because no edge of the pins is timed.
set async_share [expr {$core_period - 5.5}]
set_max_delay -ignore_clock_latency $async_share -from [get_ports {core_rst_n mbist_en}]
set_false_path -hold -from [get_ports {core_rst_n mbist_en}]
