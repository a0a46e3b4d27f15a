# Benxi-PCU port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 0.8

# Functional mode
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Outline at 58% utilization of the frozen RTL's synthesized, scan-swapped cells
[[goal]]
figure = "die_area_um2"
max = 8860
