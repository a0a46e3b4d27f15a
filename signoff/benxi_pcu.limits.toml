# Benxi-PCU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 0.8

# Functional mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = "rx_clk*"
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
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# PHY receive data, source-synchronous with rx_clk0 to rx_clk3
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
against = "pin"

# Expected-packet streams from the pattern memory controller
[[timing.port]]
name = "axis*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Pass and fail flags to the sequencer
[[timing.port]]
name = "flag_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# Register interface on cfg_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_words_per_cycle"
min = 0.999

# Outline at 52% utilization of the top's cells, SRAMs and partition footprints, frozen RTL
[[goal]]
figure = "die_area_um2"
max = 87000
