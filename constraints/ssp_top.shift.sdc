# Top level, scan shift mode

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift with both resets held off
# Holding scan_en at 1 leaves its own paths untimed. The flat timing check
# releases it and times it from the tester.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

source constraints/ssp_top.common.sdc

# Every data port on the scan clock
# The tester drives the inputs 10 ns after a scan clock edge and strobes the outputs 10 ns before the next one.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] desc_valid desc_data[*] tload_valid tload_data[*] tload_last prof_ready
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid
  s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set data_outputs [get_ports {scan_out[*] desc_ready tload_ready prof_valid prof_data[*] prof_last mbist_done
  mbist_fail s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
  s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$scan_outside -max 10.0 $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# BIST request
# The pin is asynchronous and feeds only synchronizers, so it keeps the bound of the functional mode and no hold
# check.
set_max_delay -ignore_clock_latency $::env(PERIOD) -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
