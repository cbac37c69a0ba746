# Channel partition, implementation

source constraints/ssp_channel.func.sdc

# Release the test controls
# One netlist is placed and repaired for every mode, so shift paths and the reset bypass must be timed here as
# well. Sign-off holds these pins in each mode instead.
unset_case_analysis [get_ports {test_mode scan_en}]

# Test controls as boundary inputs
set_input_delay {*}$core_outside -max $top_share [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Clock the asynchronous pins for the flow's checks
# OpenSTA reports an endpoint that only set_max_delay reaches as unconstrained. A zero input delay clears that
# report, while the bounds of the functional mode still set the timing of these paths.
set_input_delay {*}$core_outside 0.0 [get_ports {core_rst_n mbist_en}]
