# Input delay on a misspelled bus
set_input_delay 1.0 -clock core_clk [get_ports {cload_date[*]}]
