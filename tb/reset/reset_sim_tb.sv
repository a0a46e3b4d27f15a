// Four-state reset testbench

`timescale 1ns/1fs

module reset_sim_tb;

  localparam int RESET_CYCLES = 48;
  localparam int ACTED_CYCLES = 16;
  localparam int RUN_CYCLES   = 500;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic [3:0] rx_clk = '0;

  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic [3:0] rx_rst_n = '0;

  logic [3:0] axis_tready;
  logic [3:0] flag_pass;
  logic [3:0] flag_fail;
  logic       axil_awready;
  logic       axil_wready;
  logic [1:0] axil_bresp;
  logic       axil_bvalid;
  logic       axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic       axil_rvalid;
  logic [5:0] scan_out;

  // Hold every input at its idle value
  benxi_pcu dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .phy_data0    ('0),
    .phy_ctrl0    ('0),
    .phy_data1    ('0),
    .phy_ctrl1    ('0),
    .phy_data2    ('0),
    .phy_ctrl2    ('0),
    .phy_data3    ('0),
    .phy_ctrl3    ('0),
    .axis0_tvalid (1'b0),
    .axis0_tready (axis_tready[0]),
    .axis0_tdata  ('0),
    .axis0_tuser  ('0),
    .axis0_tlast  (1'b0),
    .axis1_tvalid (1'b0),
    .axis1_tready (axis_tready[1]),
    .axis1_tdata  ('0),
    .axis1_tuser  ('0),
    .axis1_tlast  (1'b0),
    .axis2_tvalid (1'b0),
    .axis2_tready (axis_tready[2]),
    .axis2_tdata  ('0),
    .axis2_tuser  ('0),
    .axis2_tlast  (1'b0),
    .axis3_tvalid (1'b0),
    .axis3_tready (axis_tready[3]),
    .axis3_tdata  ('0),
    .axis3_tuser  ('0),
    .axis3_tlast  (1'b0),
    .flag_pass    (flag_pass),
    .flag_fail    (flag_fail),
    .axil_awaddr  ('0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  ('0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Run core_clk at 1 GHz, cfg_clk at half of it, rx clocks 300 ppm fast on their own phases
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(0.1 + 0.2 * port);
      forever #0.49985 rx_clk[port] = ~rx_clk[port];
    end
  end

  // Name the control outputs that are unknown now
  function automatic string unknown_controls();
    string found = "";
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(axis_tready[port])) found = {found, $sformatf(" axis%0d_tready", port)};
    end
    if ($isunknown(flag_pass))    found = {found, " flag_pass"};
    if ($isunknown(flag_fail))    found = {found, " flag_fail"};
    if ($isunknown(axil_awready)) found = {found, " axil_awready"};
    if ($isunknown(axil_wready))  found = {found, " axil_wready"};
    if ($isunknown(axil_bresp))   found = {found, " axil_bresp"};
    if ($isunknown(axil_bvalid))  found = {found, " axil_bvalid"};
    if ($isunknown(axil_arready)) found = {found, " axil_arready"};
    if ($isunknown(axil_rresp))   found = {found, " axil_rresp"};
    if ($isunknown(axil_rvalid))  found = {found, " axil_rvalid"};
    if ($isunknown(scan_out))     found = {found, " scan_out"};
    if ($isunknown(axil_rdata) && axil_rvalid !== 1'b0) found = {found, " axil_rdata"};
    return found;
  endfunction

  int    failures = 0;
  string phase = "";
  string last = "";

  // Check every 100 ps once the reset has acted, and report each change of the unknown set
  initial begin
    #0.9;
    $display("reset_sim: %0.1f ns, before the reset has acted: unknown%s", $realtime, unknown_controls());
    #(ACTED_CYCLES * 1.0 - 0.9);
    phase = "in reset";
    forever begin
      string found;
      found = unknown_controls();
      if (found != "") begin
        failures++;
      end
      if (found != last && found == "") begin
        $display("reset_sim: %0.1f ns, %s: every control output known", $realtime, phase);
      end else if (found != last) begin
        $display("reset_sim: %0.1f ns, %s: unknown%s", $realtime, phase, found);
      end
      last = found;
      #0.1;
    end
  end

  // Assert every reset from the start, then release them one domain at a time
  initial begin
    $display("reset_sim: resets low for %0d core cycles, then %0d cycles of idle inputs", RESET_CYCLES,
             RUN_CYCLES);
    #(RESET_CYCLES * 1.0);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    phase = "after release";
    for (int port = 0; port < 4; port++) begin
      @(negedge rx_clk[port]) rx_rst_n[port] = 1'b1;
    end
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (failures == 0) begin
      $display("reset_sim: no control output unknown from cycle %0d of reset to cycle %0d after release",
               ACTED_CYCLES, RUN_CYCLES);
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d samples with an unknown control output", failures);
    end
    $finish;
  end

endmodule
