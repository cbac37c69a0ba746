# Channel partition, implementation

source constraints/ssp_channel.func.sdc

# Release the scan enable
# One netlist is placed and repaired for every mode, so shift paths must be timed here as well. The test mode
# stays off, because it is static in every mode and the reset bypass behind it is never timed at sign-off.
unset_case_analysis [get_ports scan_en]

# Scan enable as a boundary input
# The scan enable changes only between shift and capture, a scan clock period (40 ns) away from any functional
# edge, so it gets the top's nominal 1 ns here rather than the 40% share of a functional stream. With that share,
# its fanout into the falling-edge macro input registers used up the whole half period.
set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Leave the scan enable's setup untimed here
# At speed only its hold matters. Every sign-off mode holds it constant (0 in
# the functional and BIST modes, 1 in the shift mode), so sign-off times no
# path from it, and the flat timing check times it in the shift mode from the
# tester against the 40 ns scan clock. Timed against the core clock at 8.0 ns,
# its half-period paths into the falling-edge macro input registers drew the
# ECO's repair away from real paths, and a repair there stopped the ECO
# (RSZ-0074, run r21), as in the top.
set_false_path -setup -from [get_ports scan_en]

# Clock the asynchronous pins for the flow's checks
# OpenSTA reports an endpoint that only set_max_delay reaches as unconstrained. A zero input delay clears that
# report, while the bounds of the functional mode still set the timing of these paths. The delay is set against
# the clock itself, because one counted from the mean arrival adds the tree's latency (1.79 ns in the channel)
# to a bound that ignores it.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n mbist_en}]
