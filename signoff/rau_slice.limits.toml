# Acton-RAU pending-table slice: limits of the specification
kind = "block"
kit = "asap7"

# planned size: twice the slice estimate of 24,000 cells
cells = 48000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared 0.8% slice and 1.6% top
ir_drop_pct = 0.8

[power]
corner = "SS"

[routing]
top_layer = "M5"
top_supply_layer = "M6"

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
