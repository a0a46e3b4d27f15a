// Benxi-PCU top-level testbench

`timescale 1ns/1fs

module tb_benxi_pcu;

  import pcu_bench_pkg::*;
  import pcu_test_pkg::*;

  // Pins of the design
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [127:0] phy_data [4] = '{default: '0};
  logic [15:0]  phy_ctrl [4] = '{default: '1};
  logic [3:0]   tvalid = '0;
  logic [3:0]   tready;
  logic [127:0] tdata [4] = '{default: '0};
  logic [20:0]  tuser [4] = '{default: '0};
  logic [3:0]   tlast = '0;
  logic [3:0]   flag_pass;
  logic [3:0]   flag_fail;
  logic [12:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [12:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [5:0]   scan_out;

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
    .phy_data0    (phy_data[0]),
    .phy_ctrl0    (phy_ctrl[0]),
    .phy_data1    (phy_data[1]),
    .phy_ctrl1    (phy_ctrl[1]),
    .phy_data2    (phy_data[2]),
    .phy_ctrl2    (phy_ctrl[2]),
    .phy_data3    (phy_data[3]),
    .phy_ctrl3    (phy_ctrl[3]),
    .axis0_tvalid (tvalid[0]),
    .axis0_tready (tready[0]),
    .axis0_tdata  (tdata[0]),
    .axis0_tuser  (tuser[0]),
    .axis0_tlast  (tlast[0]),
    .axis1_tvalid (tvalid[1]),
    .axis1_tready (tready[1]),
    .axis1_tdata  (tdata[1]),
    .axis1_tuser  (tuser[1]),
    .axis1_tlast  (tlast[1]),
    .axis2_tvalid (tvalid[2]),
    .axis2_tready (tready[2]),
    .axis2_tdata  (tdata[2]),
    .axis2_tuser  (tuser[2]),
    .axis2_tlast  (tlast[2]),
    .axis3_tvalid (tvalid[3]),
    .axis3_tready (tready[3]),
    .axis3_tdata  (tdata[3]),
    .axis3_tuser  (tuser[3]),
    .axis3_tlast  (tlast[3]),
    .flag_pass    (flag_pass),
    .flag_fail    (flag_fail),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (1'b0),
    .scan_in      (6'b0),
    .scan_out     (scan_out)
  );

  bench_env   env = null;
  bench_tests tests;
  realtime    rx_phase [4];

  // The bench's classes never drive the pins: these processes copy their
  // values at fixed points of each cycle and sample the outputs for them.

  // Clocks: cfg_clk toggles in the same step as the core_clk rising edge
  initial begin
    #0.1;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_rx
    initial begin
      #0.1;
      #(rx_phase[port]);
      forever begin
        rx_clk[port] = 1'b1;
        #(env.rx[port].period / 2.0);
        rx_clk[port] = 1'b0;
        #(env.rx[port].period / 2.0);
      end
    end

    // Next word a quarter cycle after each edge, then the reset pin
    always @(posedge rx_clk[port]) begin
      #(env.rx[port].period * 0.25);
      env.rx[port].drive_word();
      phy_data[port] = env.rx[port].lane_data;
      phy_ctrl[port] = env.rx[port].lane_flags;
      #(env.rx[port].period * 0.05);
      rx_rst_n[port] = env.rx[port].reset_level;
    end
  end

  // Pulse core_rst_n at the time a run asks for, off the usual drive point
  always @(core_pulse_event) begin
    fork
      begin
        automatic realtime delay = core_pulse_delay;
        automatic realtime width = core_pulse_width;
        #(delay);
        core_rst_n = 1'b0;
        env.core_reset_level = 1'b0;
        #(width);
        core_rst_n = 1'b1;
        env.core_reset_level = 1'b1;
      end
    join_none
  end

  // AXI4-Lite outputs through the wire of a master, seen at each core_clk edge
  logic       awready_wire;
  logic       wready_wire;
  logic       bvalid_wire;
  logic [1:0] bresp_wire;
  logic       arready_wire;
  logic       rvalid_wire;
  logic [1:0] rresp_wire;
  logic [31:0] rdata_wire;
  assign #(AXIL_WIRE_DELAY) awready_wire = axil_awready;
  assign #(AXIL_WIRE_DELAY) wready_wire = axil_wready;
  assign #(AXIL_WIRE_DELAY) bvalid_wire = axil_bvalid;
  assign #(AXIL_WIRE_DELAY) bresp_wire = axil_bresp;
  assign #(AXIL_WIRE_DELAY) arready_wire = axil_arready;
  assign #(AXIL_WIRE_DELAY) rvalid_wire = axil_rvalid;
  assign #(AXIL_WIRE_DELAY) rresp_wire = axil_rresp;
  assign #(AXIL_WIRE_DELAY) rdata_wire = axil_rdata;

  // Core domain: the bench drives at a quarter cycle, the pins follow just
  // after, and the outputs are sampled at three quarters
  always @(posedge core_clk) begin
    if (env != null) begin
      cfg_cycle_start = cfg_clk;
      wire_awready = awready_wire;
      wire_wready = wready_wire;
      wire_bvalid = bvalid_wire;
      wire_bresp = bresp_wire;
      wire_arready = arready_wire;
      wire_rvalid = rvalid_wire;
      wire_rresp = rresp_wire;
      wire_rdata = rdata_wire;
      env.at_core_edge(core_rst_n, cfg_rst_n);
      core_edge_time = $realtime;
      edge_count++;
      -> core_edge_event;

      #(core_period * 0.25);
      for (int port = 0; port < 4; port++) env.axis[port].drive();
      drive_time = $realtime;
      drive_count++;
      -> drive_event;

      #(core_period * 0.05);
      for (int port = 0; port < 4; port++) begin
        tvalid[port] = env.axis[port].valid;
        tdata[port] = env.axis[port].data;
        tuser[port] = env.axis[port].user;
        tlast[port] = env.axis[port].last;
      end
      core_rst_n = env.core_reset_level;
      cfg_rst_n = env.cfg_reset_level;
      axil_awaddr = env.axil.aw_addr;
      axil_awvalid = env.axil.aw_valid;
      axil_wdata = env.axil.w_data;
      axil_wstrb = env.axil.w_strb;
      axil_wvalid = env.axil.w_valid;
      axil_bready = env.axil.b_ready;
      axil_araddr = env.axil.ar_addr;
      axil_arvalid = env.axil.ar_valid;
      axil_rready = env.axil.r_ready;

      #(core_period * 0.45);
      pins.core_rst_n = core_rst_n;
      pins.cfg_rst_n = cfg_rst_n;
      pins.flag_pass = flag_pass;
      pins.flag_fail = flag_fail;
      pins.tvalid = tvalid;
      pins.tready = tready;
      pins.awvalid = axil_awvalid;
      pins.awready = axil_awready;
      pins.wvalid = axil_wvalid;
      pins.wready = axil_wready;
      pins.bvalid = axil_bvalid;
      pins.bready = axil_bready;
      pins.bresp = axil_bresp;
      pins.arvalid = axil_arvalid;
      pins.arready = axil_arready;
      pins.araddr = axil_araddr;
      pins.rvalid = axil_rvalid;
      pins.rready = axil_rready;
      pins.rresp = axil_rresp;
      pins.rdata = axil_rdata;
      env.at_sample($realtime - 0.75 * core_period);
      sample_count++;
      -> sample_event;
    end
  end

  initial begin
    real     period_ns;
    string   test;
    realtime limit;
    int      latency_bound;

    // Take the core_clk period from the run's plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    core_period = period_ns;
    env = new();
    tests = new(env);

    // Fail-flag bound in cycles from the EB read, and whether the RTL probes must be there
    if ($value$plusargs("flag_latency_bound=%d", latency_bound)) env.reads.limit = latency_bound;
    env.reads.required = $test$plusargs("require_probes");

    // Start each receive clock at its nominal period and its own phase
    for (int port = 0; port < 4; port++) begin
      env.rx[port].period = period_ns * 0.9997;
      rx_phase[port] = period_ns * $urandom_range(999) / 1000.0;
    end
    note($sformatf("run %s, core_clk period %0.4f ns", test, period_ns));

    // Stop a run that hangs
    limit = tests.time_limit(test) * period_ns;
    fork
      begin
        #(limit);
        bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test, limit));
        tests.report();
      end
    join_none

    tests.run(test);
    tests.report();
  end

endmodule
