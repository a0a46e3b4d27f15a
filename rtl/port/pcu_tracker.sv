// Expected-queue reads and packet tracker

module pcu_tracker (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         freeze,

  // start FIFO of the top
  input  logic         xq_start_valid,
  input  logic [7:0]   xq_start_ptr,
  output logic         xq_start_ready,

  // queue read port
  output logic         xq_rd_en,
  output logic [7:0]   xq_rd_ptr,
  input  logic         xq_rd_ok,
  input  logic [127:0] xq_rd_data,
  input  logic [15:0]  xq_rd_mask,
  input  logic [4:0]   xq_rd_count,
  input  logic         xq_rd_last,
  output logic [7:0]   xq_release_ptr,

  // first-beat read of a hit seen in S1
  input  logic         s1_word,
  input  logic         s1_in_packet,
  input  logic         s1_hit_direct,
  input  logic         s1_hit_split,
  input  logic         s2_word_hit,
  input  logic         s2_word_pending,
  output logic         read_direct,
  output logic [2:0]   read_direct_tag,
  output logic [7:0]   read_direct_ptr,

  // start assignment and first-beat reads from S2
  output logic [2:0]   queue_count,
  output logic [7:0]   queue_entry0,
  output logic [7:0]   queue_entry1,
  output logic [2:0]   next_tag,
  input  logic [1:0]   queue_pops,
  input  logic         s2_read_request,
  input  logic         s2_read_new_tag,
  input  logic [7:0]   s2_read_ptr,
  input  logic [2:0]   s2_read_tag,
  input  logic         s2_read_cancel,
  output logic [2:0]   read_stall,

  // compare word, and the next one that A2 sends
  input  logic [3:0]   cw_start,
  input  logic         next_first,
  input  logic [1:0]   next_source,
  input  logic [8:0]   source_tag,
  input  logic [23:0]  source_ptr,
  input  logic         cw_valid,
  input  logic [15:0]  cw_mask,
  input  logic [4:0]   cw_fill,
  input  logic         cw_beat_end,
  input  logic         cw_first,
  input  logic         cw_last,
  input  logic         cw_lost,
  input  logic         cw_ref_ok,
  input  logic [7:0]   cw_ref_ptr,
  input  logic [2:0]   cw_tag,

  // expected beat and decisions for the compare stage
  output logic [127:0] beat_data,
  output logic [15:0]  beat_mask,
  output logic         beat_last_data,
  output logic [4:0]   beat_count_data,
  output logic         compare_on,
  output logic         past_end,
  output logic         late,
  output logic         exact,
  output logic         live,
  output logic [11:0]  beat_index
);

  localparam int RING = 8;
  localparam int PREFETCH = 6;
  localparam int START_DEPTH = 4;

  // start queue
  logic         start_in_valid;
  logic [7:0]   start_in_ptr;
  logic         start_ready_d;
  logic         start_behind;
  logic         start_push;
  logic         start_early;
  logic [2:0]   start_count;
  logic [2:0]   start_count_next;
  logic [7:0]   start_entry [START_DEPTH];

  // read requests in flight, one stage per cycle of the queue read
  logic [2:0]   flight_valid;
  logic [2:0][2:0] flight_tag;
  logic [2:0]   flight_first;
  logic [2:0][7:0] flight_ptr;
  logic [2:0]   req_tag;
  logic         req_first;
  logic         req_skip;
  logic [2:0]   skip_flight;

  // beat returned from the queue
  logic         in_ok;
  logic [127:0] in_data;
  logic [15:0]  in_mask;
  logic [4:0]   in_count;
  logic         in_last;

  // sequencer
  logic         rd_active;
  logic [2:0]   rd_tag;
  logic [7:0]   rd_ptr;
  logic [7:0]   rd_start;
  logic         rd_done;

  // beat ring: prefetch FIFO and landing buffer in one
  logic [127:0] ring_data [RING];
  logic [15:0]  ring_mask [RING];
  logic [4:0]   ring_count [RING];
  logic         ring_last [RING];
  logic         ring_ok [RING];
  logic [7:0]   ring_ptr [RING];
  logic [2:0]   ring_tag [RING];
  logic [RING-1:0] ring_clk;
  logic [3:0]   ring_wr;
  logic [3:0]   head;
  logic [3:0]   head_next;
  logic [RING-1:0] head_onehot;
  logic [RING-1:0] head_onehot_next;
  logic [RING-1:0] place_onehot;
  logic [RING-1:0] sel_onehot_next;
  logic [2:0]   cmp_tag_next;
  logic [7:0]   cmp_ptr_next;
  logic [2:0]   need_tag_next;
  logic [7:0]   need_ptr_next;
  (* keep *) logic [2:0] use_arrival;
  logic         use_arrival_next;
  logic [2:0]   source_hit;
  logic [2:0]   source_landing;
  logic [2:0]   source_slot [3];
  logic [2:0]   sel_slot;
  (* keep *) logic [2:0][RING-1:0] sel_onehot;
  logic [2:0]   sel_next;
  logic [127:0] ring_sel_data;
  logic [15:0]  ring_sel_mask;
  logic [4:0]   ring_sel_count;
  logic         ring_sel_last;
  logic         ring_sel_ok;
  logic [7:0]   ring_sel_ptr;
  logic [2:0]   ring_sel_tag;
  logic [2:0]   first_slot [8];
  logic [7:0]   first_valid;
  logic [7:0]   tag_done;

  // compare packet
  logic         cmp_live;
  logic         cmp_dead;
  logic         cmp_past;
  logic         cmp_skip;
  logic [2:0]   cmp_tag;
  logic [7:0]   cmp_ptr;
  logic [11:0]  cmp_beat;

  logic         arrive;
  logic         cancel_q;
  logic [2:0]   cancel_tag_q;
  logic         rewind_q;
  logic [2:0]   rewind_tag_q;
  logic         arrive_write;
  logic         ring_full;
  logic         token_first;
  logic [2:0]   need_tag;
  logic [7:0]   need_ptr;
  logic [2:0]   slot;
  logic         slot_valid;
  logic         ring_hit;
  logic         arrive_hit;
  logic         found;
  logic [2:0]   behind_wr;
  logic [3:0]   beat_place;
  logic         beat_ok;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic [7:0]   beat_ptr;

  logic         live_now;
  logic         dead_now;
  logic         past_now;
  logic         active;
  logic         needs;
  logic         consume_beat;
  logic         drain_try;
  logic         drain;
  logic         rewind;
  logic         give_up;
  logic         past_after;
  logic         stop_reads;

  // skip of a packet taken by a lost start
  logic         skip_active;
  logic [7:0]   skip_ptr;
  logic [7:0]   skip_expect;
  logic         skip_read;
  logic         skip_return;
  logic         skip_freed;

  logic         s2_takes;
  logic [7:0]   predict_ptr;
  logic         predict_ok;
  logic [7:0]   outstanding;
  logic         read_ahead;
  logic         issue;
  logic [7:0]   issue_ptr;
  logic [2:0]   issue_tag;
  logic         allocate;
  logic         can_read_ahead;
  logic         s1_counts;
  logic signed [2:0] deficit;
  logic signed [2:0] deficit_next;
  logic         s2_pending_next;
  logic         stall_next;

  // Register the start FIFO's handshake at the edge
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_in_valid <= 1'b0;
      start_ready_d  <= 1'b0;
    end else begin
      start_in_valid <= xq_start_valid;
      start_ready_d  <= xq_start_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    start_in_ptr <= xq_start_ptr;
  end

  assign start_push       = start_in_valid && start_ready_d;
  assign start_count_next = start_count - 3'(queue_pops) + 3'(start_push);

  // Keep the starts in order, oldest at entry 0
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_count    <= 3'd0;
      xq_start_ready <= 1'b0;
    end else begin
      start_count <= start_count_next;
      // Ready counts this cycle's pops and assumes a transfer in this cycle,
      // so a start in every word keeps two starts queued and none overfills.
      xq_start_ready <= (start_count_next + 3'(xq_start_ready)) <= 3'(START_DEPTH - 1);
    end
  end

  // Note whether a start enters the edge register behind one that the port
  // still holds. Such a start may be taken in the cycle in which it is
  // pushed, because a word that takes two starts leaves the queue one short
  // for as long as starts follow in consecutive words. A start with none
  // ahead of it still waits for the push, which keeps the start timing of
  // the interface.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_behind <= 1'b0;
    end else begin
      start_behind <= start_count_next != 3'd0;
    end
  end

  assign start_early = start_push && start_behind;

  // Show S2 only the starts that its word saw in S1. A start that arrives
  // after a hit's S1 cycle is left for the next hit, so that S1 alone
  // decides whether a hit takes a start and no first beat is read late.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_count <= 3'd0;
    end else if (!freeze && !read_stall[0]) begin
      queue_count <= start_count - 3'(queue_pops) + 3'(start_early);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < START_DEPTH; index++) begin
      if (start_push && 3'(index) == start_count - 3'(queue_pops)) begin
        start_entry[index] <= start_in_ptr;
      end else if (index + int'(queue_pops) < START_DEPTH) begin
        start_entry[index] <= start_entry[index + int'(queue_pops)];
      end
    end
  end

  assign queue_entry0 = start_entry[0];
  assign queue_entry1 = start_entry[1];

  // Predict the start of a hit in S1, past the one that the hit in S2 takes
  assign s2_takes    = s2_word_hit && queue_count != 3'd0;
  assign predict_ok  = start_count + 3'(start_early) > {2'd0, s2_takes};

  always_comb begin
    if (start_count == {2'd0, s2_takes}) begin
      predict_ptr = start_in_ptr;
    end else if (s2_takes) begin
      predict_ptr = start_entry[1];
    end else begin
      predict_ptr = start_entry[0];
    end
  end

  // Choose this cycle's read: a first beat from S2, then one from S1, then
  // the next beat of the packet being read
  assign outstanding    = rd_ptr - ((cmp_tag == rd_tag && (cmp_live || cmp_skip)) ? cmp_ptr : rd_start);
  assign can_read_ahead = rd_active && !rd_done && outstanding < 8'(PREFETCH);

  // A hit in S1 takes the read port only when the packet being read has
  // had a read for every word of it that has passed S1. Else the packet
  // keeps the port, and the hit reads its first beat from S2.
  assign read_direct = !freeze && !read_stall[0] && s1_hit_direct && predict_ok && !s2_read_request
                    && !(deficit > 3'sd0 && can_read_ahead);
  assign read_ahead  = can_read_ahead && !s2_read_request && !read_direct;
  assign read_direct_tag = next_tag;
  assign read_direct_ptr = predict_ptr;

  // A packet taken by a lost start is read only on cycles that no other read
  // wants, since its beats are skipped and nothing waits for them
  assign skip_read = skip_active && !can_read_ahead && !s2_read_request && !read_direct;

  always_comb begin
    issue     = s2_read_request || read_direct || read_ahead || skip_read;
    issue_ptr = (skip_active && !can_read_ahead) ? skip_ptr : rd_ptr;
    issue_tag = rd_tag;
    allocate  = 1'b0;
    if (s2_read_request) begin
      issue_ptr = s2_read_ptr;
      issue_tag = s2_read_tag;
      allocate  = s2_read_new_tag;
    end else if (read_direct) begin
      issue_ptr = predict_ptr;
      issue_tag = next_tag;
      allocate  = 1'b1;
    end
  end

  // Count the words with kept bytes of the packet being read that passed S1
  // without a read of their own. A word of a hit without kept bytes ahead of
  // the hit belongs to the new packet. Kept bytes outside a packet, such as
  // a run that ends in a lost start, need no beat and are not counted.
  assign s1_counts = !freeze && !read_stall[0] && s1_word && s1_in_packet && !s1_hit_direct;

  always_comb begin
    if (s2_read_request) begin
      deficit_next = s1_counts ? 3'sd1 : 3'sd0;
    end else if (read_direct) begin
      deficit_next = 3'sd0;
    end else begin
      deficit_next = deficit + (s1_counts ? 3'sd1 : 3'sd0) - (read_ahead ? 3'sd1 : 3'sd0);
      // A packet read to its end, or six beats ahead of the compare,
      // already has a beat for every word in flight
      if (!can_read_ahead && deficit_next > 3'sd0) begin
        deficit_next = 3'sd0;
      end
      if (deficit_next < -3'sd3) begin
        deficit_next = -3'sd3;
      end
    end
  end

  // Stall S1 and S2 for a cycle when a first beat is due from S2 while the
  // packet being read still lacks a read, so that both fit on the port. A
  // hit that finds no start reads nothing and never stalls.
  always_comb begin
    if (freeze || read_stall[0]) begin
      s2_pending_next = s2_word_pending && queue_count != 3'd0;
    end else begin
      s2_pending_next = predict_ok && (s1_hit_split || (s1_hit_direct && !read_direct));
    end
    stall_next = s2_pending_next && deficit_next > 3'sd0 && can_read_ahead;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      deficit    <= 3'sd0;
      read_stall <= '0;
    end else begin
      deficit    <= deficit_next;
      read_stall <= {3{stall_next}};
    end
  end

  // Load the request register at the boundary
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      xq_rd_en  <= 1'b0;
      xq_rd_ptr <= 8'd0;
    end else begin
      xq_rd_en  <= issue;
      xq_rd_ptr <= issue_ptr;
    end
  end

  always_ff @(posedge core_clk) begin
    req_tag   <= issue_tag;
    req_first <= s2_read_request || read_direct;
    req_skip  <= skip_read;
  end

  // Step the sequencer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rd_active <= 1'b0;
      rd_done   <= 1'b0;
      rd_tag    <= 3'd0;
      rd_ptr    <= 8'd0;
      rd_start  <= 8'd0;
      next_tag  <= 3'd0;
    end else begin
      if (allocate) begin
        next_tag <= next_tag + 3'd1;
      end
      if (s2_read_request || read_direct) begin
        rd_active <= 1'b1;
        rd_tag    <= issue_tag;
        rd_start  <= issue_ptr;
        rd_ptr    <= issue_ptr + 8'd1;
        rd_done   <= 1'b0;
      end else if (rewind) begin
        rd_ptr  <= cmp_ptr;
        rd_done <= 1'b0;
      end else begin
        if (read_ahead) begin
          rd_ptr <= rd_ptr + 8'd1;
        end
        // Stop only the reads of a packet that the compare still holds.
        // After a reset the compare tag is 0 with no packet behind it, and
        // the first packet's reads carry the same tag.
        if (s2_read_cancel || (stop_reads && rd_tag == cmp_tag && (cmp_live || cmp_skip))) begin
          rd_active <= 1'b0;
        end
        if (arrive_write && in_ok && in_last && flight_tag[2] == rd_tag) begin
          rd_done <= 1'b1;
        end
      end
    end
  end

  // Follow each read to its return. Reads of a cancelled first beat and of
  // a packet being read again are dropped a cycle later, from registers.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cancel_q <= 1'b0;
      rewind_q <= 1'b0;
    end else begin
      cancel_q <= s2_read_cancel;
      rewind_q <= rewind;
    end
  end

  always_ff @(posedge core_clk) begin
    cancel_tag_q <= s2_read_tag;
    rewind_tag_q <= cmp_tag;
  end

  function automatic logic killed(input logic [2:0] tag);
    return (cancel_q && tag == cancel_tag_q) || (rewind_q && tag == rewind_tag_q);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid[0] <= xq_rd_en && !req_skip && !(rewind_q && req_tag == rewind_tag_q);
      flight_valid[1] <= flight_valid[0] && !killed(flight_tag[0]);
      flight_valid[2] <= flight_valid[1] && !killed(flight_tag[1]);
    end
  end

  always_ff @(posedge core_clk) begin
    flight_tag[0]   <= req_tag;
    flight_first[0] <= req_first;
    flight_ptr[0]   <= xq_rd_ptr;
    for (int stage = 1; stage < 3; stage++) begin
      flight_tag[stage]   <= flight_tag[stage-1];
      flight_first[stage] <= flight_first[stage-1];
      flight_ptr[stage]   <= flight_ptr[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      skip_flight <= '0;
    end else begin
      skip_flight <= {skip_flight[1:0], xq_rd_en && req_skip};
    end
  end

  // Take the beat straight from the queue RAMs
  always_ff @(posedge core_clk) begin
    in_ok    <= xq_rd_ok;
    in_data  <= xq_rd_data;
    in_mask  <= xq_rd_mask;
    in_count <= xq_rd_count;
    in_last  <= xq_rd_last;
  end

  // Store returned beats, except those past their packet's last beat
  assign arrive       = flight_valid[2] && !killed(flight_tag[2]);
  assign ring_full    = (ring_wr - head) == 4'(RING);
  assign arrive_write = arrive && !tag_done[flight_tag[2]] && !ring_full;

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    pcu_clock_gate u_ring_gate (
      .clk       (core_clk),
      .enable    (arrive_write && ring_wr[2:0] == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[entry])
    );

    logic [127:0] data;
    logic [15:0]  mask;
    logic [4:0]   count;
    logic         last;
    logic         ok;
    logic [7:0]   ptr;
    logic [2:0]   tag;

    always_ff @(posedge ring_clk[entry]) begin
      data  <= in_data;
      mask  <= in_mask;
      count <= (in_count == 5'd0 || in_count > 5'd16) ? 5'd16 : in_count;
      last  <= in_last;
      ok    <= in_ok;
      ptr   <= flight_ptr[2];
      tag   <= flight_tag[2];
    end

    assign ring_data[entry]  = data;
    assign ring_mask[entry]  = mask;
    assign ring_count[entry] = count;
    assign ring_last[entry]  = last;
    assign ring_ok[entry]    = ok;
    assign ring_ptr[entry]   = ptr;
    assign ring_tag[entry]   = tag;
  end

  // Find the beat that the compare word needs
  assign token_first = cw_start[0];
  assign need_tag    = cw_start[1] ? cw_tag : cmp_tag;
  assign need_ptr    = cw_start[1] ? cw_ref_ptr : cmp_ptr;
  assign slot        = sel_slot;
  assign slot_valid  = cw_start[2] ? first_valid[cw_tag] : (head != ring_wr);

  // Read the ring at the one-hot slot picked a cycle ahead
  always_comb begin
    ring_sel_data  = '0;
    ring_sel_mask  = '0;
    ring_sel_count = '0;
    ring_sel_last  = 1'b0;
    ring_sel_ok    = 1'b0;
    ring_sel_ptr   = '0;
    ring_sel_tag   = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_sel_data[63:0]   = ring_sel_data[63:0]   | (ring_data[entry][63:0]   & {64{sel_onehot[0][entry]}});
      ring_sel_data[127:64] = ring_sel_data[127:64] | (ring_data[entry][127:64] & {64{sel_onehot[1][entry]}});
      ring_sel_mask  = ring_sel_mask  | (ring_mask[entry]  & {16{sel_onehot[2][entry]}});
      ring_sel_count = ring_sel_count | (ring_count[entry] & {5{sel_onehot[2][entry]}});
      ring_sel_last  = ring_sel_last  | (ring_last[entry]  & sel_onehot[2][entry]);
      ring_sel_ok    = ring_sel_ok    | (ring_ok[entry]    & sel_onehot[2][entry]);
      ring_sel_ptr   = ring_sel_ptr   | (ring_ptr[entry]   & {8{sel_onehot[2][entry]}});
      ring_sel_tag   = ring_sel_tag   | (ring_tag[entry]   & {3{sel_onehot[2][entry]}});
    end
  end

  assign ring_hit    = slot_valid && ring_sel_tag == need_tag && ring_sel_ptr == need_ptr;
  assign arrive_hit  = arrive && flight_tag[2] == need_tag && flight_ptr[2] == need_ptr;
  assign found       = ring_hit || arrive_hit;

  // Place of the beat in the ring, with the wrap bit, counted back from the
  // write pointer. A stored entry in the write pointer's own slot is the
  // oldest of a full ring.
  assign behind_wr  = ring_wr[2:0] - slot;
  assign beat_place = arrive_hit ? ring_wr
                    : (behind_wr == 3'd0) ? ring_wr - 4'(RING)
                    : ring_wr - {1'b0, behind_wr};

  // The compare takes its data from the returning beat or the ring by a
  // select decided a cycle ahead, so that it does not wait for the tag
  // compare. The tracker's own decisions use the exact match below.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      beat_data[64*half +: 64] = use_arrival[half] ? in_data[64*half +: 64] : ring_sel_data[64*half +: 64];
    end
    beat_mask       = use_arrival[2] ? in_mask : ring_sel_mask;
    beat_count_data = use_arrival[2] ? ((in_count == 5'd0 || in_count > 5'd16) ? 5'd16 : in_count)
                                     : ring_sel_count;
    beat_last_data  = use_arrival[2] ? in_last : ring_sel_last;
  end

  always_comb begin
    if (arrive_hit) begin
      beat_count = (in_count == 5'd0 || in_count > 5'd16) ? 5'd16 : in_count;
      beat_last  = in_last;
      beat_ok    = in_ok;
      beat_ptr   = flight_ptr[2];
    end else begin
      beat_count = ring_sel_count;
      beat_last  = ring_sel_last;
      beat_ok    = ring_sel_ok;
      beat_ptr   = ring_sel_ptr;
    end
  end

  // Judge the compare word against the packet's state
  assign live_now   = token_first || (cmp_live && !(cw_valid && cw_first));
  assign dead_now   = !token_first && cmp_dead;
  assign past_now   = !token_first && cmp_past;
  assign active     = cw_valid && !cw_lost && live_now && !dead_now;
  assign needs      = active && !past_now && (cw_mask != 16'd0 || (cw_last && cw_fill != 5'd0));
  assign late       = needs && !(found && beat_ok);
  assign compare_on = needs && found && beat_ok;
  assign past_end   = active && past_now;
  assign exact      = active && cw_last
                   && (past_now || (compare_on && beat_last && cw_fill == beat_count));
  assign live       = active;
  assign beat_index = token_first ? 12'd0 : cmp_beat;

  assign consume_beat = compare_on && (cw_beat_end || (cw_last && exact));
  assign past_after   = past_now || (consume_beat && beat_last);

  // Drain the rest of a packet that ended early or failed late, so that
  // the queue frees it even when it is longer than the queue
  assign drain_try  = cmp_skip && !(cw_valid && (cw_first || cw_lost));
  assign drain      = drain_try && found && beat_ok;
  assign rewind     = drain_try && found && !beat_ok && rd_active && rd_tag == cmp_tag;
  assign give_up    = drain_try && found && !beat_ok && !(rd_active && rd_tag == cmp_tag);
  assign stop_reads = cw_valid && cw_lost;

  // Move the head to the beat after the one the compare or the drain used,
  // or to a new packet's first beat
  always_comb begin
    head_next = head;
    if (token_first && !(cw_valid && cw_lost)) begin
      head_next = consume_beat ? beat_place + 4'd1 : beat_place;
    end else if (!(cw_valid && (cw_first || cw_lost)) && (consume_beat || drain)) begin
      head_next = head + 4'd1;
    end
  end

  // Find the beat that the next compare word will need
  always_comb begin
    cmp_tag_next = cmp_tag;
    cmp_ptr_next = cmp_ptr;
    if (token_first && !(cw_valid && cw_lost)) begin
      cmp_tag_next = cw_tag;
      cmp_ptr_next = consume_beat ? cw_ref_ptr + 8'd1 : cw_ref_ptr;
    end else if (!(cw_valid && (cw_first || cw_lost)) && (consume_beat || drain)) begin
      cmp_ptr_next = cmp_ptr + 8'd1;
    end
    need_tag_next = next_first ? source_tag[3*next_source +: 3] : cmp_tag_next;
    need_ptr_next = next_first ? source_ptr[8*next_source +: 8] : cmp_ptr_next;
  end

  // Compare the next returning beat with every candidate first, and pick
  // the result by the late decisions
  always_comb begin
    logic tag_hit;
    logic ptr_hit;
    if (next_first) begin
      tag_hit = source_hit[next_source];
      ptr_hit = 1'b1;
    end else if (cw_start[3]) begin
      tag_hit = flight_tag[1] == cw_tag;
      ptr_hit = consume_beat ? flight_ptr[1] == cw_ref_ptr + 8'd1 : flight_ptr[1] == cw_ref_ptr;
    end else begin
      tag_hit = flight_tag[1] == cmp_tag;
      ptr_hit = (!(cw_valid && (cw_first || cw_lost)) && (consume_beat || drain))
                ? flight_ptr[1] == cmp_ptr + 8'd1 : flight_ptr[1] == cmp_ptr;
    end
    use_arrival_next = flight_valid[1] && tag_hit && ptr_hit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      use_arrival <= '0;
    end else begin
      use_arrival <= {3{use_arrival_next}};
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

  // The early pick matches the beat that the next word needs
  arrival_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || use_arrival_next == (flight_valid[1] && flight_tag[1] == need_tag_next
                                          && flight_ptr[1] == need_ptr_next));

  // Compare the returning beats with each place the next packet's first
  // word can come from, before A2 has picked the place
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      source_hit[source]     = flight_tag[1] == source_tag[3*source +: 3]
                            && flight_ptr[1] == source_ptr[8*source +: 8];
      source_landing[source] = arrive_write && flight_first[2] && flight_tag[2] == source_tag[3*source +: 3];
      source_slot[source]    = first_slot[source_tag[3*source +: 3]];
    end
  end

  // Pick the ring slot that the next compare word will need. The one-hot
  // candidates are formed from registers and picked by the late decisions.
  always_comb begin
    if (!next_first) begin
      sel_next = head_next[2:0];
    end else if (source_landing[next_source]) begin
      sel_next = ring_wr[2:0];
    end else begin
      sel_next = source_slot[next_source];
    end
  end

  always_comb begin
    logic [RING-1:0] write_onehot;
    write_onehot = RING'(1) << ring_wr[2:0];
    place_onehot = arrive_hit ? write_onehot : sel_onehot[2];
    if (token_first && !(cw_valid && cw_lost)) begin
      head_onehot_next = consume_beat ? {place_onehot[RING-2:0], place_onehot[RING-1]} : place_onehot;
    end else if (!(cw_valid && (cw_first || cw_lost)) && (consume_beat || drain)) begin
      head_onehot_next = {head_onehot[RING-2:0], head_onehot[RING-1]};
    end else begin
      head_onehot_next = head_onehot;
    end
    if (!next_first) begin
      sel_onehot_next = head_onehot_next;
    end else if (source_landing[next_source]) begin
      sel_onehot_next = write_onehot;
    end else begin
      sel_onehot_next = RING'(1) << source_slot[next_source];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head        <= 4'd0;
      head_onehot <= RING'(1);
      cmp_tag     <= 3'd0;
      cmp_ptr     <= 8'd0;
      sel_slot    <= '0;
      sel_onehot  <= {3{RING'(1)}};
    end else begin
      head        <= head_next;
      head_onehot <= head_onehot_next;
      cmp_tag     <= cmp_tag_next;
      cmp_ptr     <= cmp_ptr_next;
      sel_slot    <= sel_next;
      for (int copy = 0; copy < 3; copy++) begin
        sel_onehot[copy] <= sel_onehot_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cmp_live       <= 1'b0;
      cmp_dead       <= 1'b0;
      cmp_past       <= 1'b0;
      cmp_skip       <= 1'b0;
      cmp_beat       <= 12'd0;
      xq_release_ptr <= 8'd0;
    end else begin
      if (cw_valid && cw_lost) begin
        cmp_skip <= 1'b0;
        if (cw_ref_ok) begin
          xq_release_ptr <= cw_ref_ptr;
        end
      end else if (token_first) begin
        cmp_live       <= !cw_last;
        cmp_dead       <= late;
        cmp_past       <= past_after;
        cmp_skip       <= late || (cw_last && !past_after);
        cmp_beat       <= consume_beat ? 12'd1 : 12'd0;
        xq_release_ptr <= consume_beat ? cw_ref_ptr + 8'd1 : cw_ref_ptr;
      end else if (cw_valid && cw_first) begin
        cmp_live <= 1'b0;
      end else begin
        if (active && late) begin
          cmp_dead <= 1'b1;
          cmp_skip <= 1'b1;
        end
        if (cw_valid && cw_last && cmp_live) begin
          cmp_live <= 1'b0;
          if (!cmp_dead && !late) begin
            cmp_skip <= !past_after;
          end
        end
        if (consume_beat || drain) begin
          xq_release_ptr <= beat_ptr + 8'd1;
          if (cmp_beat != 12'hfff) begin
            cmp_beat <= cmp_beat + 12'd1;
          end
        end
        if (consume_beat && beat_last) begin
          cmp_past <= 1'b1;
        end
        if (drain && beat_last) begin
          cmp_skip <= 1'b0;
          cmp_past <= 1'b1;
        end
        if (give_up) begin
          cmp_skip <= 1'b0;
        end
      end
      // Free each beat of a packet taken by a lost start
      if (skip_freed && !(cw_valid && cw_lost) && !token_first) begin
        xq_release_ptr <= flight_ptr[2] + 8'd1;
      end
    end
  end

  // Skip the packet that a lost start takes by reading its beats in order
  // and freeing each one. It may be longer than the queue, and then no later
  // start can be queued until it is freed. A beat not yet written is read
  // again, and the next packet's first word ends the skip.
  assign skip_return = skip_active && skip_flight[2] && flight_ptr[2] == skip_expect;
  assign skip_freed  = skip_return && in_ok;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      skip_active <= 1'b0;
    end else if (cw_valid && cw_lost && cw_ref_ok) begin
      skip_active <= 1'b1;
    end else if (token_first || (skip_freed && in_last)) begin
      skip_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cw_valid && cw_lost && cw_ref_ok) begin
      skip_ptr    <= cw_ref_ptr;
      skip_expect <= cw_ref_ptr;
    end else begin
      if (skip_return && !in_ok) begin
        skip_ptr <= skip_expect;
      end else if (skip_read) begin
        skip_ptr <= skip_ptr + 8'd1;
      end
      if (skip_freed) begin
        skip_expect <= skip_expect + 8'd1;
      end
    end
  end

  // Keep the write side of the ring and the first beat of each packet
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ring_wr     <= 4'd0;
      first_valid <= '0;
      tag_done    <= '0;
    end else begin
      if (rewind) begin
        ring_wr <= head;
      end else if (arrive_write) begin
        ring_wr <= ring_wr + 4'd1;
      end
      if (arrive_write && flight_first[2]) begin
        first_valid[flight_tag[2]] <= 1'b1;
      end
      if (arrive_write && in_ok && in_last) begin
        tag_done[flight_tag[2]] <= 1'b1;
      end
      if (rewind) begin
        tag_done[cmp_tag] <= 1'b0;
      end
      if (allocate) begin
        first_valid[issue_tag] <= 1'b0;
        tag_done[issue_tag]    <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (arrive_write && flight_first[2]) begin
      first_slot[flight_tag[2]] <= ring_wr[2:0];
    end
  end

  // The start queue never overfills
  start_queue_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || (start_count <= 3'(START_DEPTH) && queue_count <= start_count
                                    && 3'(queue_pops) <= queue_count));

  // Two starts are taken in one cycle only if S2 has moved on without a start
  // since the last time, which the start queue's depth relies on. A lost start
  // needs more kept bytes than one word holds after the last hit, since
  // LOST_RUN is 0 or at least 16.
  logic double_pending;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      double_pending <= 1'b0;
    end else if (queue_pops == 2'd2) begin
      double_pending <= 1'b1;
    end else if (queue_pops == 2'd0 && !freeze && !read_stall[0]) begin
      double_pending <= 1'b0;
    end
  end

  double_start_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || queue_pops != 2'd2 || !double_pending);

  // A first beat is read from S2 only for a hit that found its start in S1
  logic s1_found_start;

  always_ff @(posedge core_clk) begin
    if (!freeze && !read_stall[0]) begin
      s1_found_start <= predict_ok;
    end
  end

  late_start_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || !s2_read_request || s1_found_start);

  // A read decided in cycle s is in the request register in s+1 and its
  // beat reaches C1 in s+4, the four-cycle queue read
  logic [2:0] request_history;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[1:0], xq_rd_en};
    end
  end

  queue_read_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || !flight_valid[2] || request_history[2]);

  // A packet's first beat is ready when its first word reaches C1
  first_beat_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || !token_first || found || ring_full);

  // The registered start flag and the one-hot slots agree with their sources
  start_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || (cw_start[0] == (cw_valid && cw_first && cw_ref_ok && !cw_lost)
                      && sel_onehot[2] == (RING'(1) << sel_slot) && head_onehot == (RING'(1) << head[2:0])));

  // A continuing word looks up the ring at the head
  slot_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || token_first || sel_slot == head[2:0]);

  // The release pointer never moves back
  logic [7:0] release_prev;

  always_ff @(posedge core_clk) begin
    release_prev <= xq_release_ptr;
  end

  release_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || (xq_release_ptr - release_prev) < 8'd128);

endmodule
