# Offset plan with a sink pattern that matches nothing

set offset_plan {
  phy_capture rx_clk -150 {u_eb_write.entry_data*}
  aligner core_clk 50 {u_aligner.accumulator_data*}
}
