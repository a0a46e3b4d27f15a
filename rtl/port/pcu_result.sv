// Packet results, counters and fail record

module pcu_result (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         config_clear,

  // C1 register
  input  logic         c1_valid,
  input  logic         c1_first,
  input  logic         c1_ref_ok,
  input  logic         c1_lost,
  input  logic         c1_last,
  input  logic         c1_live,
  input  logic         c1_late,
  input  logic         c1_compared,
  input  logic         c1_long,
  input  logic         c1_exact,
  input  logic [15:0]  c1_diff,
  input  logic [7:0]   c1_rx_byte,
  input  logic [7:0]   c1_exp_byte,
  input  logic [11:0]  c1_beat,
  input  logic [11:0]  c1_end_beat,

  // results
  output logic         flag_pass,
  output logic         flag_fail,
  output logic         fail_valid,
  output logic [62:0]  fail_record,
  output logic [31:0]  status_pass_count,
  output logic [31:0]  status_fail_count
);

  localparam logic [2:0] MISMATCH   = 3'd0;
  localparam logic [2:0] SHORT      = 3'd1;
  localparam logic [2:0] LONG       = 3'd2;
  localparam logic [2:0] UNEXPECTED = 3'd3;
  localparam logic [2:0] LATE       = 3'd4;
  localparam logic [2:0] LOST       = 3'd5;

  logic        open;
  logic        failed;
  logic [15:0] number;
  logic [15:0] next_number;

  logic        starts;
  logic [15:0] this_number;
  logic        judged;
  logic        pass;
  logic        fail;
  logic [2:0]  reason;
  logic [11:0] beat;
  logic        mismatch;

  assign starts      = c1_valid && (c1_first || c1_lost);
  assign this_number = starts ? (config_clear ? 16'd0 : next_number) : number;

  // Find the first failure of the word, or the pass at the packet's end
  always_comb begin
    judged   = c1_valid && c1_live && (c1_first || (open && !failed));
    mismatch = 1'b0;
    pass     = 1'b0;
    fail     = 1'b0;
    reason   = MISMATCH;
    beat     = c1_beat;
    if (c1_valid && c1_lost) begin
      fail   = 1'b1;
      reason = LOST;
      beat   = 12'd0;
    end else if (c1_valid && c1_first && !c1_ref_ok) begin
      fail   = 1'b1;
      reason = UNEXPECTED;
      beat   = 12'd0;
    end else if (judged) begin
      if (c1_late) begin
        fail   = 1'b1;
        reason = LATE;
      end else if (c1_compared && c1_diff != 16'd0) begin
        fail     = 1'b1;
        mismatch = 1'b1;
        reason   = MISMATCH;
      end else if (c1_long) begin
        fail   = 1'b1;
        reason = LONG;
      end else if (c1_last) begin
        pass   = c1_exact;
        fail   = !c1_exact;
        reason = SHORT;
        beat   = c1_end_beat;
      end
    end
  end

  // Track the packet and its number
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      open        <= 1'b0;
      failed      <= 1'b0;
      number      <= 16'd0;
      next_number <= 16'd0;
    end else begin
      if (starts) begin
        next_number <= this_number + 16'd1;
        number      <= this_number;
      end else if (config_clear) begin
        next_number <= 16'd0;
      end
      if (c1_valid && c1_first) begin
        open   <= !c1_last;
        failed <= fail;
      end else if (c1_valid && c1_last) begin
        open   <= 1'b0;
      end else if (fail) begin
        failed <= 1'b1;
      end
    end
  end

  // Drive the flags and the record
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flag_pass <= 1'b0;
      flag_fail <= 1'b0;
    end else begin
      flag_pass <= pass;
      flag_fail <= fail;
    end
  end

  always_ff @(posedge core_clk) begin
    fail_record[15:0]  <= this_number;
    fail_record[27:16] <= beat;
    fail_record[43:28] <= mismatch ? c1_diff : 16'd0;
    fail_record[46:44] <= reason;
    fail_record[54:47] <= mismatch ? c1_rx_byte : 8'd0;
    fail_record[62:55] <= mismatch ? c1_exp_byte : 8'd0;
  end

  assign fail_valid = flag_fail;

  // Count the results in the cycle after the flag
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_pass_count <= 32'd0;
      status_fail_count <= 32'd0;
    end else begin
      status_pass_count <= (config_clear ? 32'd0 : status_pass_count) + 32'(flag_pass);
      status_fail_count <= (config_clear ? 32'd0 : status_fail_count) + 32'(flag_fail);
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

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  // One result per cycle at most
  result_check: assert property (@(posedge core_clk) !checks_on || !core_reset_n || !(pass && fail));

endmodule
