# Acton-RAU top level: limits of the specification
kind = "block"
kit = "asap7"

# planned size: twice the top estimate of 16,000 cells, slices excluded
cells = 32000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared 1.6% top and 0.8% slice
ir_drop_pct = 1.6

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "su_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput of the workload run, operations per 1,000 cycles
[[goal]]
figure = "bench_ops_per_kcycle"
min = 640
