# Core clock at a quarter of its period
create_clock -name core_clk -period 2.0 [get_ports core_clk]
