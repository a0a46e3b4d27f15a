// AXI4-Lite slave

module pcu_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // raw register reset pin, and the core reset as seen from core_clk
  input  logic        cfg_rst_pin_n,
  input  logic        core_alive,
  input  logic        core_ready,

  // AXI4-Lite, byte addresses of 32-bit registers, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axil_awaddr,
  input  logic [12:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // register bank
  output logic        write_en,
  output logic [12:2] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [12:2] read_addr,
  input  logic [31:0] read_data,

  // fail log reads through the bridge
  output logic        log_request,
  input  logic        log_done,
  input  logic [31:0] log_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        core_ok;
  logic        can_take;
  logic        write_idle;
  logic        take_write;
  logic        awready_q;
  logic        bvalid_q;
  logic        write_clk;
  logic        read_idle;
  logic        take_read;
  logic        arready_q;
  logic        read_taken;
  logic        read_is_log;
  logic        log_wait;
  logic        rvalid_q;
  logic        read_clk;

  // Take no transfer until the core logic is out of reset, and none from the
  // cycle in which the core reset leaves its synchronizer. core_alive stays
  // low from then until the tree has released, which core_ok alone misses
  // at the start of the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ok <= 1'b0;
    end else begin
      core_ok <= core_ready;
    end
  end

  assign can_take = core_ok & core_alive;

  // Drive the readies and valids from registers, gated by the cfg_clk reset
  // only. The raw cfg_rst_n pin drops them at once, and the synchronized
  // reset keeps them low after a short pulse until the registers are reset.
  // The core reset reaches them through can_take, so the master sees
  // exactly the handshake that this block answers.
  assign axil_awready = awready_q & cfg_rst_pin_n & rst_n;
  assign axil_wready  = awready_q & cfg_rst_pin_n & rst_n;
  assign axil_arready = arready_q & cfg_rst_pin_n & rst_n;
  assign axil_bvalid  = bvalid_q & cfg_rst_pin_n & rst_n;
  assign axil_rvalid  = rvalid_q & cfg_rst_pin_n & rst_n;
  assign axil_bresp   = RESP_OKAY;

  // write channel
  assign write_idle = ~awready_q & ~bvalid_q;
  assign take_write = write_idle & axil_awvalid & axil_wvalid & can_take;

  pcu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (take_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= axil_awaddr[12:2];
    write_data <= axil_wdata;
    write_strb <= axil_wstrb;
  end

  // write the register in the cycle after the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      write_en  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= take_write;
      write_en  <= awready_q;
      if (awready_q) begin
        bvalid_q <= 1'b1;
      end else if (axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // read channel
  assign read_idle   = ~arready_q & ~read_taken & ~rvalid_q & ~log_wait;
  assign take_read   = read_idle & axil_arvalid & can_take;
  assign read_is_log = read_addr[12];

  pcu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (take_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= axil_araddr[12:2];
  end

  // start a log read in the cycle after the handshake
  assign log_request = read_taken & read_is_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q  <= 1'b0;
      read_taken <= 1'b0;
      log_wait   <= 1'b0;
      rvalid_q   <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else begin
      arready_q  <= take_read;
      read_taken <= arready_q;
      if (read_taken & ~read_is_log) begin
        rvalid_q   <= 1'b1;
        axil_rdata <= read_data;
        axil_rresp <= RESP_OKAY;
      end else if ((read_taken | log_wait) & read_is_log & ~core_alive) begin
        log_wait   <= 1'b0;
        rvalid_q   <= 1'b1;
        axil_rdata <= 32'd0;
        axil_rresp <= RESP_SLVERR;
      end else if (read_taken) begin
        log_wait <= 1'b1;
      end else if (log_wait & log_done) begin
        log_wait   <= 1'b0;
        rvalid_q   <= 1'b1;
        axil_rdata <= log_data;
        axil_rresp <= RESP_OKAY;
      end else if (axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Checks start once this block has been held in reset for four cycles.
  // From a random start its state means nothing until then, and the reset
  // synchronizers can give short false pulses first. Only the assertions
  // read these, so synthesis, which ignores assertions, drops them.
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = 3'd0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  // check one transfer in flight on each channel
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(log_wait && rvalid_q));
      assert (!(bvalid_q && awready_q));
    end
  end

endmodule
