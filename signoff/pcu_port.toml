# Benxi-PCU port partition
include = "signoff/pcu_port.limits.toml"
design = "designs/pcu_port.json"

# A trial on an earlier stage: -D stage=5_1_grt
[vars]
results = "build/pcu_port"
stage = "6_final"

[files]
synth = "${results}/1_synth.v"
odb = "${results}/${stage}.odb"
gds = "${results}/${stage}.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets of the partition, derived from the top's in the constraints guide
[[timing.port]]
name = "phy_*"
input_ns = [-0.02, 0.42]
driver = "BUFx2_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "xq_rd_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xq_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "config_*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "fail_*"
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "flag_*"
output_ns = [0.0, 0.65]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rx_clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains and their lockup latches are stitched on the placed database, and scan_en is held low in functional mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each scan chain ends in a DLLx1 lockup latch that opens on the falling edge of its clock."

# Registers that synthesis merges or re-encodes, so that they have no partner
# by name and what they feed rests on the random runs
[[retimed]]
registers = ["u_aligner.offset*", "u_tracker.sel_onehot*", "u_aligner.queue*"]
reason = "Synthesis merges the five copies of the aligner offset and the three copies of the tracker's one-hot select, and re-encodes the aligner's token queue."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.wr_gray"]
reason = "Gray write pointer into the core_clk two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.rx_phase"]
reason = "Gray-coded reset handshake phase of the write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.core_hold"]
reason = "Reset status of the read side, back into rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_eb_store.g_row*"]
reason = "Elastic buffer entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "Raw receive reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "Raw receive reset into its two-flop synchronizer, with scan_en low at capture"

# PHY capture offset
[[timing.offset]]
name = ["u_eb_write.entry_data*"]
reason = "The 144 PHY capture flops are clocked 150 ps early, as the skew schedule plans, because the PHY inputs are timed against the rx_clk pin."

# Power from the top's workload run, as seen at u_port0
[power]
workload = "test=workload"
