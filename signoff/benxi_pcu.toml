# Benxi-PCU top level
include = "signoff/benxi_pcu.limits.toml"
design = "design.json"

# cfg_clk comes from the same PLL as core_clk with rising edges aligned, and
# the SDC times the paths between them in full.
related_clocks = [["core_clk", "cfg_clk"]]

# A trial on an earlier stage: -D stage=3_place
[vars]
results = "build/benxi_pcu"
stage = "6_final"
partition = "build/pcu_port"

[files]
synth = "${results}/1_synth.v"
odb = "${results}/${stage}.odb"
gds = "${results}/${stage}.gds"

[[mode]]
name = "func"
sdc = ["constraints/benxi_pcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/benxi_pcu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "pcu_port"
lef = "${partition}/abstract/pcu_port.lef"
gds = "${partition}/6_final.gds"
lib = { slow = "${partition}/abstract/pcu_port_ss.lib", typical = "${partition}/abstract/pcu_port_tt.lib", fast = "${partition}/abstract/pcu_port_ff.lib" }

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axis*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flag_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode, after the lockup latches
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Reset pins, anchored at zero and bounded by set_max_delay
[[timing.port]]
name = "*_rst_n*"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

# Clock pins
[[timing.port]]
name = "*_clk*"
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

# AXI4-Lite bits that the registers never use
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]"]
reason = "Every write ends with OKAY, and a read ends with OKAY or SLVERR, so these response bits are always 0."

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "The registers are 32 bits wide and word aligned, so the two low address bits select nothing."

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Raw core and register resets into their two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "Raw core and register resets into their two-flop synchronizers, with scan_en low at capture"

# The partitions synchronize their own receive resets, and their own
# sign-off runs verify those synchronizers.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "Raw receive reset pins, each wired to the two-flop synchronizer inside its partition"

[[crossing]]
scheme = "other"
from = ["u_port*.scan_out[4]"]
to = ["u_port*.scan_in"]
reason = "The receive scan chain passes from one partition to the next. It moves only while scan_en is high, when every receive clock runs at the tester's 100 MHz, and each segment ends in a lockup latch."

[power]
workload = "test=workload"
