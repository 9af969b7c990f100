# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 1600 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan_en low, so the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The macros have a typical view only, so their delays take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
# See above: typical view only.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# CORE_CLK: QUEUE MANAGER
set qm_inputs [get_ports {qm_notify_valid qm_notify_data[*] qm_head_valid qm_head_data[*]}]
set qm_outputs [get_ports {qm_notify_ready qm_head_ready}]
set_input_delay {*}$core_outside -max 470 $qm_inputs
set_input_delay {*}$core_outside -min 0 $qm_inputs
set_output_delay {*}$core_outside -max 590 $qm_outputs
set_output_delay {*}$core_outside -min 0 $qm_outputs

# CORE_CLK: COMMANDS
set cmd_outputs [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 590 $cmd_outputs
set_output_delay {*}$core_outside -min 0 $cmd_outputs

# FABRIC_CLK: CREDIT GRANTS
set fab_inputs [get_ports {fab_credit_valid fab_credit_data[*]}]
set_input_delay {*}$fabric_outside -max 800 $fab_inputs
set_input_delay {*}$fabric_outside -min 0 $fab_inputs
set_output_delay {*}$fabric_outside -max 800 [get_ports fab_credit_ready]
set_output_delay {*}$fabric_outside -min 0 [get_ports fab_credit_ready]

# SCAN PINS
# The scan pins are quiet in functional mode and have no budget there. They are bounded by the core
# period, as the resets are, so that no port is left without a constraint.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_input_delay {*}$fabric_outside 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_output_delay {*}$fabric_outside 0 [get_ports {scan_out[8]}]
# Quiet in functional mode: a bound of one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {scan_in[*]}]
# Quiet in functional mode: no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Quiet in functional mode: a bound of one core period.
set_max_delay -ignore_clock_latency 1176 -to [get_ports {scan_out[*]}]
# Quiet in functional mode: no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
set resets [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
# Both pin resets are asynchronous and enter only the first stage of a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1176 -from $resets
# The synchronizer absorbs any arrival, so the resets have no hold check.
set_false_path -hold -from $resets

# CROSSINGS
# Fabric to core: the credit FIFO's write pointer in Gray code, the fabric reset handshake, and FIFO
# words that are read only after the Gray pointer has passed its synchronizer.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric: the FIFO's read pointer in Gray code and the core side of the reset handshake.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# See above: asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# deliberate fault: a port that the block does not have
set_input_delay -clock core_clk 100 [get_ports qm_missing_port]
