# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 1600 [get_ports fabric_clk]

# PORTS
set_input_delay -clock core_clk -max 470 [get_ports qm_notify_valid]
set_output_delay -clock core_clk -max 590 [get_ports cmd_valid]

# EXCEPTIONS
# A notification is registered before it can reach a command, so this path does not exist.
set_false_path -from [get_ports qm_notify_valid] -to [get_ports cmd_valid]
