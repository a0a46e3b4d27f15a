// Core-side link between the registers and the fail logs

module pcu_log_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // from the register block, held for one cfg_clk cycle
  input  logic        read_request,
  input  logic        read_log,
  input  logic [7:0]  read_entry,
  input  logic        read_upper,
  input  logic [1:0]  clear_request,

  // answer to the register block
  output logic        read_done,
  output logic [31:0] read_data,

  // to and from the two logs
  output logic [1:0]  log_rd_valid,
  output logic [7:0]  log_rd_entry,
  output logic        log_rd_upper,
  output logic [1:0]  log_clear,
  input  logic [1:0]  log_rsp_valid,
  input  logic [31:0] log0_rsp_data,
  input  logic [31:0] log1_rsp_data,

  // status of log 1 on its way west
  input  logic [8:0]  log1_level,
  input  logic [15:0] log1_drops_even,
  input  logic [15:0] log1_drops_odd,
  output logic [8:0]  log1_level_q,
  output logic [15:0] log1_drops_even_q,
  output logic [15:0] log1_drops_odd_q
);

  logic       read_seen;
  logic [1:0] clear_seen;
  logic       rsp_q;
  logic       rsp_hold;

  // A cfg_clk request lasts two core cycles. Pass on its first cycle only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen    <= 1'b0;
      clear_seen   <= 2'b00;
      log_rd_valid <= 2'b00;
      log_clear    <= 2'b00;
    end else begin
      read_seen    <= read_request;
      clear_seen   <= clear_request;
      log_rd_valid <= {2{read_request & ~read_seen}} & {read_log, ~read_log};
      log_clear    <= clear_request & ~clear_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request & ~read_seen) begin
      log_rd_entry <= read_entry;
      log_rd_upper <= read_upper;
    end
  end

  // Hold the answer for two core cycles, so that a cfg_clk edge sees it
  // whatever the phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_q    <= 1'b0;
      rsp_hold <= 1'b0;
    end else begin
      rsp_q    <= |log_rsp_valid;
      rsp_hold <= rsp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|log_rsp_valid) begin
      read_data <= log_rsp_valid[1] ? log1_rsp_data : log0_rsp_data;
    end
  end

  assign read_done = rsp_q | rsp_hold;

  // forward the status of log 1
  always_ff @(posedge clk) begin
    log1_level_q      <= log1_level;
    log1_drops_even_q <= log1_drops_even;
    log1_drops_odd_q  <= log1_drops_odd;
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

  // check that one log answers at a time
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(&log_rsp_valid));
    end
  end

endmodule
