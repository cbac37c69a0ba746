# Top level, functional mode

# Core and register clocks
# The register clock is the core clock divided by two outside the block, with its rising edges on those of the
# core clock, so paths between the two are timed as ordinary synchronous paths.
# The speed grade's core period comes from the environment (PERIOD, in ns). Setup uncertainty is 3% of each
# period, rounded up to the picosecond.
set core_period $::env(PERIOD)
set core_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
set reg_uncertainty [expr {ceil(60.0 * $core_period) / 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period [expr {2 * $core_period}] -waveform [list 0.0 $core_period] [get_ports reg_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $reg_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# Skew between the clock pins
# The chip delivers the two clocks through separate branches of its tree and must hold their skew at the pins
# within 0.3 ns. Add that skew to the setup and hold uncertainty of every path between the two clocks.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -setup [expr {$reg_uncertainty + 0.3}]
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -setup [expr {$core_uncertainty + 0.3}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -hold 0.35
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -hold 0.35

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

source constraints/ssp_top.common.sdc

# Descriptor and table load
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports {desc_valid desc_data[*] tload_valid tload_data[*] tload_last}]
set_input_delay {*}$core_outside -max 3.5 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports {desc_ready tload_ready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {desc_ready tload_ready}]

# Profile
set_input_delay {*}$core_outside -max 3.9 [get_ports prof_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports prof_ready]
set profile_outputs [get_ports {prof_valid prof_data[*] prof_last}]
set_output_delay {*}$core_outside -max 3.9 $profile_outputs
# The chip aligns the convolution engine's profile registers with u_profile_out at the slow corner (Integration
# notes, Clocks). A delay set for the slow corner leaves those registers up to 0.30 ns later than the block's
# at the fast corner, so the outputs are held that much past the mean clock arrival.
set_output_delay {*}$core_outside -min -0.30 $profile_outputs

# BIST status
# The status is sampled by the chip's test logic, which gets half a period.
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Scan chain ends
# Scan flops time their scan input in every mode. Outside shift mode the pins carry no data, so they get a nominal
# 1 ns outside and the on-chip wiring to the chains takes the rest of the core period.
set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Register port
set reg_outside [at_mean_arrival reg_clk]
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$reg_outside -max 8.7 $axi_inputs
set_input_delay {*}$reg_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$reg_outside -max 8.7 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0 $axi_outputs

# Resets and BIST request
# These pins are asynchronous and feed only synchronizers, in the top and in every channel. Bound each pin to its
# first stages by one core period, so that every copy sees it within a cycle of the others. Hold is left out,
# because no edge of the pins is timed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n mbist_en}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n mbist_en}]
