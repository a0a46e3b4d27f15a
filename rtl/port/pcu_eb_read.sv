// Elastic buffer read, deskew and rate compensation

module pcu_eb_read #(
  parameter int EB_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // crossing from the receive side
  input  logic [4:0]   wr_gray,
  input  logic [1:0]   rx_phase,
  output logic         core_hold,

  // entry read ports
  output logic [4*EB_DEPTH-1:0] head_slot,
  output logic [4*EB_DEPTH-1:0] look_slot,
  output logic [3*EB_DEPTH-1:0] look2_slot,
  input  logic [143:0] head_word,
  input  logic [143:0] look_word,
  input  logic [26:0]  look2_byte,

  // configuration and pipeline control
  input  logic         config_enable,
  input  logic         config_clear,
  input  logic [7:0]   config_idle_code,
  input  logic [7:0]   config_skip_code,
  input  logic [7:0]   config_align_code,
  input  logic         hold,

  // word read in this cycle, in stream order, with the first four bytes of
  // the lookahead entry, and the first three bytes of the entry after it for
  // a read that drops the lookahead entry as a skip column
  output logic [127:0] read_data,
  output logic [15:0]  read_ctrl,
  output logic [31:0]  read_look_data,
  output logic [3:0]   read_look_ctrl,
  output logic [23:0]  read_past_data,
  output logic [2:0]   read_past_ctrl,
  output logic         read_past,
  output logic         read_word,
  input  logic         read_tail_start,
  output logic         read_wait,
  output logic         e1_wait,

  // E1 register
  output logic         e1_valid,
  output logic         e1_brk,
  output logic [127:0] e1_data,
  output logic [15:0]  e1_idle,
  output logic [15:0]  e1_kept,

  // status
  output logic [3:0]   status_overflow,
  output logic         status_locked,
  output logic         status_rx_reset,
  output logic [15:0]  status_skip_drops
);

  localparam int SPAN = 2 * EB_DEPTH;
  localparam int BASE = 16 - EB_DEPTH;
  localparam int SKEW = EB_DEPTH / 2;

  localparam logic [1:0] RX_RUN     = 2'b00;
  localparam logic [1:0] RX_RELEASE = 2'b01;

  localparam logic [1:0] STAY    = 2'd0;
  localparam logic [1:0] ADVANCE = 2'd1;
  localparam logic [1:0] PASS_BY = 2'd2;
  localparam logic [1:0] JUMP    = 2'd3;

  typedef struct packed {
    logic [4:0]          count;
    logic [EB_DEPTH-1:0] slot;
    logic [EB_DEPTH-1:0] slot1;
    logic [4:0]          gray;
    logic [4:0]          gray1;
    logic [4:0]          gray2;
    logic [4:0]          gray3;
  } pointer_t;

  function automatic logic [4:0] gray_of(input logic [4:0] count);
    logic [4:0] index;
    index = count + 5'(BASE);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [4:0] count_of(input logic [4:0] gray);
    logic [4:0] index;
    index[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      index[bit_index] = index[bit_index+1] ^ gray[bit_index];
    end
    return index - 5'(BASE);
  endfunction

  function automatic logic [4:0] step(input logic [4:0] count, input logic [4:0] amount);
    logic [5:0] sum;
    sum = {1'b0, count} + {1'b0, amount};
    return (sum >= 6'(SPAN)) ? 5'(sum - 6'(SPAN)) : sum[4:0];
  endfunction

  // Slots are kept one-hot, so that the entry select needs no decoder
  function automatic logic [EB_DEPTH-1:0] slot_of(input logic [4:0] count);
    logic [4:0] slot;
    slot = (count >= 5'(EB_DEPTH)) ? count - 5'(EB_DEPTH) : count;
    return EB_DEPTH'(1) << slot;
  endfunction

  function automatic logic [EB_DEPTH-1:0] rotate(input logic [EB_DEPTH-1:0] slot);
    return {slot[EB_DEPTH-2:0], slot[EB_DEPTH-1]};
  endfunction

  function automatic logic [4:0] distance(input logic [4:0] ahead, input logic [4:0] behind);
    logic [5:0] diff;
    diff = {1'b0, ahead} - {1'b0, behind};
    return diff[5] ? 5'(diff[4:0] + 5'(SPAN)) : diff[4:0];
  endfunction

  logic [4:0]  sync_gray;
  logic [1:0]  phase_sync;
  logic        run;

  logic [4:0]  rp_count [4];
  logic [EB_DEPTH-1:0] rp_slot [4];
  logic [EB_DEPTH-1:0] rp1_slot [4];
  logic [EB_DEPTH-1:0] rp2_slot [3];
  logic [4:0]  rp_gray [4];
  logic [4:0]  rp1_gray [4];
  logic [4:0]  rp2_gray [4];
  logic [4:0]  rp3_gray [4];
  logic [4:0]  rp_d1 [4];
  logic [4:0]  rp_d2 [4];
  logic [4:0]  rp_d3 [4];

  logic [4:0]  wp_count;
  logic [4:0]  sync_count;
  logic [2:0]  settle;
  logic        settled;
  logic [3:0]  over_q;
  logic [3:0]  lag_q;
  logic        locked;
  logic        brk_pending;
  logic        drop_q;
  logic [3:0]  waiting;
  logic [3:0]  overwritten;

  logic [3:0]  head_avail;
  logic [3:0]  look_avail;
  logic [3:0]  more_avail;
  logic [3:0]  third_avail;
  logic [3:0]  fill_high;
  logic [2:0]  far [4][4];
  logic [3:0]  stepped;
  logic [3:0]  head_align;
  logic [3:0]  head_align_now;
  logic [3:0]  look_align_now;
  logic [3:0]  look_skip_now;
  logic        look_column;
  logic [3:0]  head_align_q;
  logic [3:0]  flags_ok;
  logic [3:0]  behind;
  logic [3:0]  overflow_now;

  logic [1:0]  plain_move [4];
  logic [1:0]  lane_move [4];
  pointer_t [3:0] pointer_next;
  logic [EB_DEPTH-1:0] slot2_next [3];
  logic [4:0]  jump_count;
  logic        locked_next;
  logic        column_turn;
  logic        take_column;
  logic        pass;
  logic        drop;
  logic        defer;
  logic        finish;
  logic        still_waiting;
  logic        brk_now;
  logic        rejump;
  logic [3:0]  overflow_set;

  // Synchronize the write pointer and the handshake phase
  pcu_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (sync_gray)
  );

  pcu_sync #(
    .WIDTH (2)
  ) u_rx_phase_sync (
    .clk (core_clk),
    .d   (rx_phase),
    .q   (phase_sync)
  );

  // Answer the receive side's handshake
  // The buffers count as empty from the cycle in which the receive side's
  // hold is seen, before this side's own status has changed.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_hold <= 1'b1;
    end else if (core_hold) begin
      if (phase_sync == RX_RELEASE) begin
        core_hold <= 1'b0;
      end
    end else if (phase_sync[1]) begin
      core_hold <= 1'b1;
    end
  end

  assign run = !core_hold && !phase_sync[1];

  // Convert the synchronized pointer. A flush empties the lanes up to it,
  // past the word whose arrival caused the flush.
  assign sync_count = count_of(sync_gray);

  // Delay the pointers for the overflow check
  always_ff @(posedge core_clk) begin
    wp_count <= sync_count;
    for (int lane = 0; lane < 4; lane++) begin
      rp_d1[lane] <= rp_count[lane];
      rp_d2[lane] <= rp_d1[lane];
      rp_d3[lane] <= rp_d2[lane];
    end
  end

  // Compare the write pointer with the read pointer of the cycle that ended
  // at the edge where the synchronizer sampled it. The difference is then
  // the fill when that entry was read, so a single overwritten entry counts.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      over_q[lane] <= distance(wp_count, rp_d3[lane]) > 5'(EB_DEPTH);
      lag_q[lane]  <= distance(wp_count, rp_d2[lane]) > 5'(SKEW);
    end
  end

  assign settled = (settle == 3'd0);

  // Classify the head of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_avail[lane] = (sync_gray != rp_gray[lane]);
      look_avail[lane] = head_avail[lane] && (sync_gray != rp1_gray[lane]);
      more_avail[lane] = look_avail[lane] && (sync_gray != rp2_gray[lane]);
      third_avail[lane] = more_avail[lane] && (sync_gray != rp3_gray[lane]);
      head_align_now[lane] = 1'b1;
      look_align_now[lane] = 1'b1;
      look_skip_now[lane]  = 1'b1;
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        if (!head_word[36*lane+32+lane_byte] || head_word[36*lane+8*lane_byte +: 8] != config_align_code) begin
          head_align_now[lane] = 1'b0;
        end
        if (!look_word[36*lane+32+lane_byte] || look_word[36*lane+8*lane_byte +: 8] != config_align_code) begin
          look_align_now[lane] = 1'b0;
        end
        if (!look_word[36*lane+32+lane_byte] || look_word[36*lane+8*lane_byte +: 8] != config_skip_code) begin
          look_skip_now[lane] = 1'b0;
        end
      end
    end
  end

  // Keep the head's alignment mark from the cycle before, when the entry was
  // the head or the lookahead, so that the lock decision starts from
  // registers. A jump or a pass-by leaves it unknown for one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flags_ok <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        flags_ok[lane] <= (lane_move[lane] == STAY) || (lane_move[lane] == ADVANCE);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_move[lane] == ADVANCE) begin
        head_align_q[lane] <= look_align_now[lane];
      end else begin
        head_align_q[lane] <= head_align_now[lane];
      end
    end
  end

  assign head_align = head_align_q & flags_ok;

  // Mark a lookahead entry that is a skip column. It is read in the same
  // cycle, so the mark is late and steers only the read's control.
  assign look_column = &look_skip_now;

  // Judge the skew of every pair of lanes from the pointers of the cycle
  // before, for each step that the two lanes can have taken since, so that
  // the port locks in the cycle in which the last lane reaches its alignment
  // word. A cycle of delay there would stay in the fill of every lane until
  // a skip column is dropped, and the leading lane has no entry to spare.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        for (int shift = 0; shift < 3; shift++) begin
          far[other][lane][shift] <= other != lane
            && distance(rp_count[other], rp_count[lane]) > 5'(SKEW + 1 - shift)
            && distance(rp_count[other], rp_count[lane]) <= 5'(EB_DEPTH + 1 - shift);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stepped <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        stepped[lane] <= (lane_move[lane] == ADVANCE);
      end
    end
  end

  // Find lanes more than the tolerated skew behind the latest lane
  always_comb begin
    behind = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        case ({stepped[other], stepped[lane]})
          2'b10:   behind[lane] = behind[lane] || far[other][lane][2];
          2'b01:   behind[lane] = behind[lane] || far[other][lane][0];
          default: behind[lane] = behind[lane] || far[other][lane][1];
        endcase
      end
    end
  end

  // Mark lanes whose entry two behind the head is written, which the fill
  // seen one cycle earlier already shows. A skip column after the head may
  // then be dropped with it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fill_high <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        case (lane_move[lane])
          STAY:    fill_high[lane] <= more_avail[lane];
          ADVANCE: fill_high[lane] <= third_avail[lane];
          default: fill_high[lane] <= 1'b0;
        endcase
      end
    end
  end

  // A lane holding at its alignment word that sees another word there has
  // been overwritten, even before its synchronized fill shows it
  assign overwritten  = waiting & head_avail & ~head_align;
  assign overflow_now = (over_q & {4{settled}}) | overwritten;

  // Decide the move of every lane as if the lookahead entry held data. The
  // lookahead's own marks come late and are applied after this.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      plain_move[lane] = STAY;
    end
    jump_count    = sync_count;
    locked_next   = locked;
    pass          = 1'b0;
    column_turn   = 1'b0;
    finish        = 1'b0;
    still_waiting = 1'b0;
    rejump        = 1'b0;
    overflow_set  = '0;
    if (!run) begin
      for (int lane = 0; lane < 4; lane++) begin
        plain_move[lane] = JUMP;
      end
      jump_count  = 5'd0;
      locked_next = 1'b0;
      rejump      = 1'b1;
    end else if (!config_enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        plain_move[lane] = JUMP;
      end
      locked_next = 1'b0;
      rejump      = 1'b1;
    end else if (|overflow_now) begin
      for (int lane = 0; lane < 4; lane++) begin
        plain_move[lane] = JUMP;
      end
      overflow_set = overflow_now;
      locked_next  = 1'b0;
      rejump       = 1'b1;
    end else if (!locked && (&(head_avail & head_align))) begin
      // Lock and pass the alignment column in the same cycle
      if (|behind) begin
        for (int lane = 0; lane < 4; lane++) begin
          plain_move[lane] = JUMP;
        end
        overflow_set = behind;
        rejump       = 1'b1;
      end else begin
        locked_next = 1'b1;
        if (!hold && (&look_avail)) begin
          pass = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            plain_move[lane] = ADVANCE;
          end
        end
      end
    end else if (!locked) begin
      // Drop heads up to the alignment word. A lane that has fallen far
      // behind without one is emptied, so that drift cannot fill it.
      for (int lane = 0; lane < 4; lane++) begin
        if (head_avail[lane] && flags_ok[lane] && !head_align_q[lane]) begin
          if (lag_q[lane] && settled) begin
            plain_move[lane] = JUMP;
            rejump           = 1'b1;
          end else begin
            plain_move[lane] = ADVANCE;
          end
        end
      end
    end else if (e1_wait) begin
      // Finish the search of the waiting word with the head, the word after
      // its skip column, which is read in the next cycle
      if (!hold && (&head_avail)) begin
        finish = 1'b1;
      end else begin
        still_waiting = 1'b1;
      end
    end else if (!hold && (&look_avail)) begin
      pass        = 1'b1;
      column_turn = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        plain_move[lane] = ADVANCE;
      end
    end
  end

  // Pass over a skip column behind the word in the same read when every
  // lane shows one word more than a read needs, the one word of drift that
  // the depth allows at the full skew. The column then counts as dropped and
  // the search reads past it. Below that fill a column is read as a word of
  // its own, unless the word before it can start a pattern in its last four
  // bytes: that word takes the column with it and waits one cycle in E1 for
  // the word after the column, which may not be written yet. The wait stands
  // in for the column's own read, so the fill moves as if the column had
  // been read, and the leading lane at the full skew keeps its spare entry.
  assign take_column = column_turn && look_column && ((&fill_high) || read_tail_start);
  assign drop        = take_column && (&fill_high);
  assign defer       = take_column && !(&fill_high);
  assign read_wait   = defer || still_waiting;

  // Apply the lookahead's mark to the moves
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_move[lane] = take_column ? PASS_BY : plain_move[lane];
    end
  end

  assign brk_now = (locked != locked_next);

  // Step one lane's pointers by a move
  function automatic pointer_t moved(input pointer_t now, input logic [1:0] move,
                                     input logic [4:0] jump);
    pointer_t next;
    next = now;
    case (move)
      STAY: begin
      end
      ADVANCE: begin
        next.count = step(now.count, 5'd1);
        next.slot  = now.slot1;
        next.slot1 = rotate(now.slot1);
        next.gray  = now.gray1;
        next.gray1 = now.gray2;
        next.gray2 = now.gray3;
        next.gray3 = gray_of(step(now.count, 5'd4));
      end
      PASS_BY: begin
        next.count = step(now.count, 5'd2);
        next.slot  = rotate(now.slot1);
        next.slot1 = rotate(rotate(now.slot1));
        next.gray  = now.gray2;
        next.gray1 = now.gray3;
        next.gray2 = gray_of(step(now.count, 5'd4));
        next.gray3 = gray_of(step(now.count, 5'd5));
      end
      default: begin
        next.count = jump;
        next.slot  = slot_of(jump);
        next.slot1 = slot_of(step(jump, 5'd1));
        next.gray  = gray_of(jump);
        next.gray1 = gray_of(step(jump, 5'd1));
        next.gray2 = gray_of(step(jump, 5'd2));
        next.gray3 = gray_of(step(jump, 5'd3));
      end
    endcase
    return next;
  endfunction

  function automatic logic [EB_DEPTH-1:0] moved_slot2(input logic [EB_DEPTH-1:0] now,
                                                     input logic [1:0] move, input logic [4:0] jump);
    case (move)
      STAY:    return now;
      ADVANCE: return rotate(now);
      PASS_BY: return rotate(rotate(now));
      default: return slot_of(step(jump, 5'd2));
    endcase
  endfunction

  // Work out the pointers after the move both ways and pick with the late
  // mark last
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pointer_t now;
      now.count = rp_count[lane];
      now.slot  = rp_slot[lane];
      now.slot1 = rp1_slot[lane];
      now.gray  = rp_gray[lane];
      now.gray1 = rp1_gray[lane];
      now.gray2 = rp2_gray[lane];
      now.gray3 = rp3_gray[lane];
      pointer_next[lane] = take_column ? moved(now, PASS_BY, jump_count)
                                       : moved(now, plain_move[lane], jump_count);
    end
    for (int lane = 0; lane < 3; lane++) begin
      slot2_next[lane] = take_column ? moved_slot2(rp2_slot[lane], PASS_BY, jump_count)
                                     : moved_slot2(rp2_slot[lane], plain_move[lane], jump_count);
    end
  end

  // Move the read pointers. The entry after the lookahead is followed for
  // lanes 0 to 2, whose first byte ends the search window of a word read
  // with a dropped skip column.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rp_count[lane] <= pointer_next[lane].count;
      rp_slot[lane]  <= pointer_next[lane].slot;
      rp1_slot[lane] <= pointer_next[lane].slot1;
      rp_gray[lane]  <= pointer_next[lane].gray;
      rp1_gray[lane] <= pointer_next[lane].gray1;
      rp2_gray[lane] <= pointer_next[lane].gray2;
      rp3_gray[lane] <= pointer_next[lane].gray3;
    end
    for (int lane = 0; lane < 3; lane++) begin
      rp2_slot[lane] <= slot2_next[lane];
    end
  end

  // Mark a word that waits in E1 for the end of its start search
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      e1_wait <= 1'b0;
    end else begin
      e1_wait <= read_wait;
    end
  end

  // Hold off the overflow check while the pointer pipeline refills
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle <= 3'd4;
    end else if (rejump) begin
      settle <= 3'd4;
    end else if (!settled) begin
      settle <= settle - 3'd1;
    end
  end

  // Mark lanes that hold at an alignment word while others are awaited
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      waiting <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        waiting[lane] <= run && config_enable && !locked && !locked_next
                      && lane_move[lane] == STAY && head_avail[lane] && head_align[lane];
      end
    end
  end

  // Track lock and the stream break that each change of lock sends down
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      locked      <= 1'b0;
      brk_pending <= 1'b0;
    end else begin
      locked <= locked_next;
      if (hold) begin
        brk_pending <= brk_pending || brk_now;
      end else begin
        brk_pending <= 1'b0;
      end
    end
  end

  // Put the word read in stream order, with the lookahead bytes
  always_comb begin
    for (int stream_byte = 0; stream_byte < 16; stream_byte++) begin
      read_data[8*stream_byte +: 8] = head_word[36*(stream_byte%4) + 8*(stream_byte/4) +: 8];
      read_ctrl[stream_byte]        = head_word[36*(stream_byte%4) + 32 + stream_byte/4];
    end
    for (int look = 0; look < 4; look++) begin
      read_look_data[8*look +: 8] = look_word[36*look +: 8];
      read_look_ctrl[look]        = look_word[36*look+32];
    end
    for (int look = 0; look < 3; look++) begin
      read_past_data[8*look +: 8] = look2_byte[9*look +: 8];
      read_past_ctrl[look]        = look2_byte[9*look+8];
    end
  end

  assign read_past = drop;
  assign read_word = pass || finish;

  // Load the E1 register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      e1_valid <= 1'b0;
      e1_brk   <= 1'b0;
    end else if (!hold) begin
      e1_valid <= (pass && !defer) || finish;
      e1_brk   <= brk_now || brk_pending;
    end
  end

  // Keep a waiting word, whose last bytes the search still reads
  always_ff @(posedge core_clk) begin
    if (!hold && !e1_wait) begin
      e1_data <= read_data;
      for (int stream_byte = 0; stream_byte < 16; stream_byte++) begin
        // Mark fill symbols here, where the word has time to spare
        e1_idle[stream_byte] <= read_ctrl[stream_byte] && read_data[8*stream_byte +: 8] == config_idle_code;
        e1_kept[stream_byte] <= !(read_ctrl[stream_byte]
                                  && (read_data[8*stream_byte +: 8] == config_idle_code
                                   || read_data[8*stream_byte +: 8] == config_skip_code
                                   || read_data[8*stream_byte +: 8] == config_align_code));
      end
    end
  end

  // Update the status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_overflow   <= '0;
      status_locked     <= 1'b0;
      status_rx_reset   <= 1'b1;
      status_skip_drops <= '0;
      drop_q            <= 1'b0;
    end else begin
      status_overflow <= (config_clear ? 4'd0 : status_overflow) | overflow_set;
      status_locked   <= locked_next;
      status_rx_reset <= (phase_sync != RX_RUN);
      drop_q          <= drop;
      // Count a dropped column one cycle late, off the read's path
      if (config_clear) begin
        status_skip_drops <= {15'd0, drop_q};
      end else if (drop_q) begin
        status_skip_drops <= status_skip_drops + 16'd1;
      end
    end
  end

  // Drive the entry read ports
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_slot[EB_DEPTH*lane +: EB_DEPTH] = rp_slot[lane];
      look_slot[EB_DEPTH*lane +: EB_DEPTH] = rp1_slot[lane];
    end
    for (int lane = 0; lane < 3; lane++) begin
      look2_slot[EB_DEPTH*lane +: EB_DEPTH] = rp2_slot[lane];
    end
  end

  // The synchronized pointer moves by whole steps. It may
  // take two steps in one cycle while rx_clk runs faster than core_clk.
  logic [4:0] sync_gray_prev;
  logic       run_prev;

  always_ff @(posedge core_clk) begin
    sync_gray_prev <= sync_gray;
    run_prev       <= run && settled;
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

  gray_step_check: assert property (@(posedge core_clk)
    !(checks_on && core_reset_n && run_prev && run)
    || sync_gray == sync_gray_prev
    || sync_gray == gray_of(step(count_of(sync_gray_prev), 5'd1))
    || sync_gray == gray_of(step(count_of(sync_gray_prev), 5'd2)));

endmodule
