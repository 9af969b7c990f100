# VOQ scheduler: the specification's limits
kind = "block"
kit = "asap7"

# Planned 48,000 instances. Synthesis may hold 1.5 times this setting, so the ceiling
# is 96,000 cells, twice the plan, because synthesis settings alone move the count by half.
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
# M8 and M9 belong to the chip's power grid
top_layer = "M7"

[power]
# Each of the nine macros is active in the workload
macro_mw.fakeregfile_64x64 = 1.5

[timing]
# Crossings are bounded by the core period
max_delay_ns = 1.176

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = ["qm_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_grant_rate_pct"
min = 100.0

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 8

# OUTLINE
# The die of the frozen RTL at the starting utilization of 54%, 224.424 x 114.480 um
[[goal]]
figure = "die_area_um2"
max = 25700
