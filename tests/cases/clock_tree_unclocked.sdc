create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 1600 [get_ports fabric_clk]
