// Fail record FIFO, four entries

module pcu_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [62:0] push_record,
  output logic        dropped,

  input  logic        pop,
  output logic        not_empty,
  output logic [62:0] head
);

  logic [1:0]  wr_index;
  logic [1:0]  rd_index;
  logic [2:0]  count;
  logic        push;
  logic [3:0]  entry_clk;
  logic [62:0] entry [4];

  // take the record unless the FIFO stays full this cycle
  assign push      = push_valid & ((count != 3'd4) | pop);
  assign dropped   = push_valid & ~push;
  assign not_empty = (count != 3'd0);
  assign head      = entry[rd_index];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    pcu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (wr_index == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [62:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_record;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index <= 2'd0;
      rd_index <= 2'd0;
      count    <= 3'd0;
    end else begin
      if (push) begin
        wr_index <= wr_index + 2'd1;
      end
      if (pop) begin
        rd_index <= rd_index + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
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

  // check against overflow and underflow
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (count <= 3'd4);
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
