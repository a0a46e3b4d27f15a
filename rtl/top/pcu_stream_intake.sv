// Expected-packet stream intake

module pcu_stream_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // AXI4-Stream from the pattern memory controller
  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic [127:0] axis_tdata,
  input  logic [20:0]  axis_tuser,
  input  logic         axis_tlast,

  // beat to the queue RAMs, one cycle after the transfer
  output logic         beat_valid,
  output logic [6:0]   beat_addr,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_mask,
  output logic [4:0]   beat_count,
  output logic         beat_last,
  output logic [7:0]   write_ptr,

  // start FIFO head and release pointer, partition side
  output logic         start_valid,
  output logic [7:0]   start_ptr,
  input  logic         start_ready,
  input  logic [7:0]   release_ptr
);

  logic        tready_q;
  logic        offer_valid;
  logic        offer_ready;
  logic        port_clk;
  logic [4:0]  last_count;
  logic        count_is_full;
  logic        first_beat;
  logic        first_next;
  logic [7:0]  release_q;
  logic [7:0]  occupancy;
  logic [7:0]  queue_claim;
  logic        queue_full_next;
  logic        push;
  logic        pop;
  logic        head_load;
  logic [4:0]  start_wr;
  logic [4:0]  start_rd;
  logic [4:0]  start_total;
  logic [4:0]  start_claim;
  logic        start_full_next;
  logic [15:0] entry_clk;
  logic [7:0]  start_entry [16];

  // Gate TREADY with the raw pin, so that it falls with core_rst_n before
  // the synchronized reset arrives. A beat that the intake counts in that
  // window is erased by the reset that follows.
  assign axis_tready = tready_q & rst_pin_n;

  // Land every stream input in a register before any decision reads it.
  // The input budget leaves too little of the cycle for a clock-gate enable,
  // so the transfer is judged one cycle later from the registered pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ready <= 1'b0;
    end else begin
      offer_ready <= tready_q;
    end
  end

  always_ff @(posedge clk) begin
    offer_valid <= axis_tvalid;
  end

  // load the beat only at edges where a transfer can happen
  pcu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (tready_q),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data  <= axis_tdata;
    beat_mask  <= axis_tuser[15:0];
    last_count <= axis_tuser[20:16];
    beat_last  <= axis_tlast;
  end

  assign beat_valid = offer_valid & offer_ready;

  // count beats and mark the first beat of each packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 8'd0;
      first_beat <= 1'b1;
    end else if (beat_valid) begin
      write_ptr  <= write_ptr + 8'd1;
      first_beat <= beat_last;
    end
  end

  assign beat_addr  = write_ptr[6:0];
  assign first_next = beat_valid ? beat_last : first_beat;

  // normalize the byte count, 16 on every beat but the last
  assign count_is_full = (last_count == 5'd0) | (last_count > 5'd16);
  assign beat_count    = (beat_last & ~count_is_full) ? last_count : 5'd16;

  // Take the release pointer into a register first. The occupancy is then
  // one cycle pessimistic, which only delays TREADY by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 8'd0;
    end else begin
      release_q <= release_ptr;
    end
  end

  // Count the beat in the port register and, while TREADY is high, one
  // more at this edge. The pin is not read, so an edge without a transfer
  // still counts, and TREADY can drop for a cycle at 127 beats.
  assign occupancy       = write_ptr - release_q;
  assign queue_claim     = occupancy + 8'(beat_valid) + 8'(tready_q);
  assign queue_full_next = queue_claim >= 8'd128;

  // push the start of each packet at its first beat
  assign push      = beat_valid & first_beat;
  assign pop       = start_valid & start_ready;
  assign head_load = (~start_valid | pop) & (start_wr != start_rd);

  for (genvar i = 0; i < 16; i++) begin : g_start_entry
    pcu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (start_wr[3:0] == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [7:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_ptr;
    end

    assign start_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wr    <= 5'd0;
      start_rd    <= 5'd0;
      start_total <= 5'd0;
      start_valid <= 1'b0;
      start_ptr   <= 8'd0;
    end else begin
      if (push) begin
        start_wr <= start_wr + 5'd1;
      end
      if (head_load) begin
        start_rd    <= start_rd + 5'd1;
        start_valid <= 1'b1;
        start_ptr   <= start_entry[start_rd[3:0]];
      end else if (pop) begin
        start_valid <= 1'b0;
      end
      if (push & ~pop) begin
        start_total <= start_total + 5'd1;
      end else if (pop & ~push) begin
        start_total <= start_total - 5'd1;
      end
    end
  end

  // Count a start for the beat that may be taken at this edge when it would
  // open a packet. A pop in this cycle is left out, so TREADY rises a cycle
  // after it.
  assign start_claim     = start_total + 5'(push) + 5'(tready_q & first_next);
  assign start_full_next = start_claim >= 5'd16;

  // Compute TREADY for the next cycle. It is also held low while the core
  // reset is in the tree ahead of rst_n, because after a short pulse the
  // pin is high again before the reset has reached this block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ~queue_full_next & ~start_full_next & early_rst_n;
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

  // check the queue and start FIFO bounds, beats in flight included
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (occupancy <= 8'd128);
      assert (queue_claim <= 8'd128);
      assert (!(beat_valid && occupancy == 8'd128));
      assert (start_total <= 5'd16);
      assert (start_claim <= 5'd16);
      assert (!(push && start_total == 5'd16));
      assert (5'(start_wr - start_rd) + 5'(start_valid) == start_total);
    end
  end

endmodule
