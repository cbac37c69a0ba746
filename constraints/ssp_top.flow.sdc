# Top level, implementation

source constraints/ssp_top.func.sdc

# Release the test controls
# One netlist is placed and repaired for every mode, so shift paths, the reset bypass and the BIST request must
# be timed here as well. Sign-off holds these pins in each mode instead.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

# Scan clock
# The root clock muxes pass either the scan clock or the core and register clocks, never both at once.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_clock_groups -logically_exclusive -group {core_clk reg_clk} -group scan_clk

# Test ports on the scan clock
set scan_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_outside -max 10.0 -add_delay $test_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $test_inputs
set_output_delay {*}$scan_outside -max 10.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]

# BIST request
# The pin is asynchronous and feeds only synchronizers, so it gets the same bound as the resets.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
