# benxi_pcu functional mode

source /opt/signoff/sdc.tcl

# Clocks
# cfg_clk comes from the same PLL as core_clk at half the rate with rising edges
# aligned, so paths between the two are timed as synchronous.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 999.7 [get_ports rx_clk$port]
}
set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty files hold a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9 $sram_cells
set_timing_derate -cell_delay -late 1.1 $sram_cells

# Test mode
# Hold scan_en low, since functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PHY receive data
# Each port's data are timed against its own rx_clk pin, with no reference pin.
foreach port {0 1 2 3} {
  set phy_inputs [get_ports "phy_data$port* phy_ctrl$port*"]
  set_input_delay -clock rx_clk$port -max 400 $phy_inputs
  set_input_delay -clock rx_clk$port -min 0 $phy_inputs
}

# Expected-packet streams and flags
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {axis*_tvalid axis*_tdata* axis*_tuser* axis*_tlast}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {axis*_tready flag_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {axis*_tready flag_*}]

# Register interface
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_outside -max 900 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Scan
# Chains 0 to 3 are on core_clk, chain 4 on the partitions' rx clocks and chain 5
# on cfg_clk. Chains 0 to 3 and 5 end in a lockup latch that opens on the
# falling edge, so only half a cycle is left for their scan_out budget. Chain 4
# starts in a top register on rx_clk0 and ends in one on rx_clk3, and its
# budgets count from those.
set rx0_outside [at_mean_arrival rx_clk0]
set rx3_outside [at_mean_arrival rx_clk3]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$rx0_outside -max 500 [get_ports {scan_in[4]}]
set_input_delay {*}$rx0_outside -min 0 [get_ports {scan_in[4]}]
set_input_delay {*}$cfg_outside -max 500 [get_ports {scan_in[5]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$rx3_outside -max 300 [get_ports {scan_out[4]}]
set_output_delay {*}$rx3_outside -min 0 [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_outside -max 300 [get_ports {scan_out[5]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[5]}]

# Asynchronous resets
# The reset pins are asynchronous, and their input delays only anchor the paths
# to the outputs that fall with the pin, axis*_tready for core_rst_n and the
# register interface's readies and valids for cfg_rst_n. Both pins get 100 ps
# on cfg_clk, whose edges coincide with every other core_clk edge. That leaves
# 370 ps to axis*_tready and 840 ps to the register interface's outputs, where
# a core_clk anchor would leave less than nothing.
set_input_delay {*}$cfg_outside -max 100 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay -clock rx_clk0 0 [get_ports rx_rst_n0]
set_input_delay -clock rx_clk1 0 [get_ports rx_rst_n1]
set_input_delay -clock rx_clk2 0 [get_ports rx_rst_n2]
set_input_delay -clock rx_clk3 0 [get_ports rx_rst_n3]

# The reset pins are raw and enter two-flop synchronizers, at the top for
# core_rst_n and cfg_rst_n and inside each partition for rx_rst_n. Their paths
# into registers are bounded at 800 ps without clock latency, with no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -data_pins]
set_max_delay 800 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports cfg_rst_n] -to [all_registers -data_pins]
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n0]
set_false_path -hold -from [get_ports rx_rst_n0]
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n1]
set_false_path -hold -from [get_ports rx_rst_n1]
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n2]
set_false_path -hold -from [get_ports rx_rst_n2]
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n3]
set_false_path -hold -from [get_ports rx_rst_n3]
