// Fail log of one port pair

module pcu_fail_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // records of the two ports, even port first
  input  logic [1:0]  fail_valid,
  input  logic [62:0] fail_record_even,
  input  logic [62:0] fail_record_odd,
  input  logic [1:0]  port_clear,

  // register access through the bridge
  input  logic        log_clear,
  input  logic        rd_valid,
  input  logic [7:0]  rd_entry,
  input  logic        rd_upper,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,

  // status
  output logic [8:0]  level,
  output logic [15:0] drops_even,
  output logic [15:0] drops_odd
);

  logic [1:0]  fifo_dropped;
  logic [1:0]  fifo_pop;
  logic [1:0]  fifo_ready;
  logic [62:0] head_even;
  logic [62:0] head_odd;
  logic        serve;
  logic        select_odd;
  logic        last_odd;
  logic        log_full;
  logic        write;
  logic [1:0]  head_dropped;
  logic        ram_en;
  logic        ram_wr;
  logic [7:0]  ram_addr;
  logic        data_clk;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_rd_data;
  logic        rd_access;
  logic        rd_wait;
  logic        rd_hit;
  logic        rd_upper_q;

  // queue the records of each port
  pcu_record_fifo u_fifo_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (fail_valid[0]),
    .push_record (fail_record_even),
    .dropped     (fifo_dropped[0]),
    .pop         (fifo_pop[0]),
    .not_empty   (fifo_ready[0]),
    .head        (head_even)
  );

  pcu_record_fifo u_fifo_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (fail_valid[1]),
    .push_record (fail_record_odd),
    .dropped     (fifo_dropped[1]),
    .pop         (fifo_pop[1]),
    .not_empty   (fifo_ready[1]),
    .head        (head_odd)
  );

  // Serve one record per cycle, alternating when both wait. A register read
  // takes the RAM first, and a clear holds the writer for its cycle so that
  // no record is written above the new level.
  assign serve        = (|fifo_ready) & ~rd_valid & ~log_clear;
  assign select_odd   = (&fifo_ready) ? ~last_odd : fifo_ready[1];
  assign fifo_pop[0]  = serve & ~select_odd;
  assign fifo_pop[1]  = serve & select_odd;
  assign log_full     = level[8];
  assign write        = serve & ~log_full;
  assign head_dropped = fifo_pop & {2{log_full}};

  // start with the even port after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_odd <= 1'b1;
    end else if (serve) begin
      last_odd <= select_odd;
    end
  end

  // count the records in the log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 9'd0;
    end else if (log_clear) begin
      level <= 9'd0;
    end else if (write) begin
      level <= level + 9'd1;
    end
  end

  // register the RAM controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
    end else begin
      ram_en <= rd_valid | write;
      ram_wr <= write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= rd_valid ? rd_entry : level[7:0];
  end

  pcu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_wr_data <= select_odd ? {1'b1, head_odd} : {1'b0, head_even};
  end

  pcu_log_ram u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr_en   (ram_wr),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  // Follow a read through the RAM. An entry at or above the level reads as 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_access <= 1'b0;
      rd_wait   <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rd_access <= rd_valid;
      rd_wait   <= rd_access;
      rsp_valid <= rd_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_hit     <= ({1'b0, rd_entry} < level);
      rd_upper_q <= rd_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_data <= 32'd0;
    end else if (rd_wait) begin
      rsp_data <= ~rd_hit ? 32'd0 : (rd_upper_q ? ram_rd_data[63:32] : ram_rd_data[31:0]);
    end
  end

  // count dropped records of each port
  always_ff @(posedge clk) begin
    if (!rst_n || port_clear[0]) begin
      drops_even <= 16'd0;
    end else begin
      drops_even <= drops_even + 16'(fifo_dropped[0]) + 16'(head_dropped[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || port_clear[1]) begin
      drops_odd <= 16'd0;
    end else begin
      drops_odd <= drops_odd + 16'(fifo_dropped[1]) + 16'(head_dropped[1]);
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

  // check one RAM access per cycle and the level bound
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(rd_valid && write));
      assert (level <= 9'd256);
    end
  end

endmodule
