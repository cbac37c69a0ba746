# Top level, implementation

source constraints/ssp_top.func.sdc

# Release the scan enable
# One netlist is placed and repaired for every mode, so shift paths must be timed here as well. The root muxes
# stay on the functional clocks, because the scan clock shares their trees below the muxes.
unset_case_analysis [get_ports scan_en]

# Scan enable as a test pin
set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Leave the scan enable's setup untimed here
# It crosses the strip from the west pins to every register, and at speed only hold matters. Every sign-off
# mode holds it constant (0 in the functional and BIST modes, 1 in the shift mode), so sign-off times no path
# from it, and the flat timing check times it in the shift mode from the tester against the 40 ns scan clock.
# Timed against the core clock here, it failed by 1.65 ns into the weight table's falling-edge registers and
# drew repair away from real paths.
set_false_path -setup -from [get_ports scan_en]

# Clock the asynchronous pins for the flow's checks
# OpenSTA reports an endpoint that only set_max_delay reaches as unconstrained. A zero input delay clears that
# report, while the bounds of the functional mode still set the timing of these paths. The delay is set against
# the clock itself, because one counted from the mean arrival adds the tree's latency (1.79 ns in the channel)
# to a bound that ignores it.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n mbist_en}]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

# Hold signal slews to 1 ns in the flow
# The library allows 2.5 ns at the slow corner. Repaired to that at the
# global router's estimate, long nets of the strip reached 3.4 ns once
# extracted, behind single-strength gates (run r07).
set_max_transition 1.0 [current_design]
