# pcu_port functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 999.7 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold scan_en low, since functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PHY receive data
# The PHY's data are timed against the rx_clk pin, so no reference pin is used.
set_input_delay -clock rx_clk -max 420 [get_ports {phy_data* phy_ctrl*}]
set_input_delay -clock rx_clk -min -20 [get_ports {phy_data* phy_ctrl*}]

# Expected queue read return
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {xq_rd_ok xq_rd_data* xq_rd_mask* xq_rd_count* xq_rd_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {xq_rd_ok xq_rd_data* xq_rd_mask* xq_rd_count* xq_rd_last}]

# Expected queue requests
set_input_delay {*}$core_outside -max 500 [get_ports {xq_start_valid xq_start_ptr*}]
set_input_delay {*}$core_outside -min 0 [get_ports {xq_start_valid xq_start_ptr*}]
set_output_delay {*}$core_outside -max 500 [get_ports {xq_start_ready xq_rd_en xq_rd_ptr* xq_release_ptr*}]
set_output_delay {*}$core_outside -min 0 [get_ports {xq_start_ready xq_rd_en xq_rd_ptr* xq_release_ptr*}]

# Configuration, status and fail records
set_input_delay {*}$core_outside -max 500 [get_ports {config_* core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {config_* core_rst_n}]
set_output_delay {*}$core_outside -max 500 [get_ports {status_* fail_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {status_* fail_*}]

# Flags
set_output_delay {*}$core_outside -max 650 [get_ports flag_*]
set_output_delay {*}$core_outside -min 0 [get_ports flag_*]

# Scan
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$core_outside -max 600 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$rx_outside -max 600 [get_ports {scan_in[4]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[4]}]

# Each chain ends in a lockup latch that opens on the falling edge, so only
# half a cycle is left inside. scan_in reaches only the first flop of its
# chain, so it gives 100 ps of the budget to scan_out.
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$rx_outside -max 200 [get_ports {scan_out[4]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[4]}]

# Clock domain crossings
# rx_clk and core_clk are asynchronous. Each crossing (Gray pointers, EB words,
# reset status) is bounded at 800 ps without clock latency, so that pointer bits
# arrive within one rx_clk period, and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Asynchronous reset
# rx_rst_n is the raw pin, synchronized inside, and is bounded like a crossing.
# Its zero input delay only gives the path a start clock, so that check_setup
# counts the synchronizer's first stage as constrained.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
