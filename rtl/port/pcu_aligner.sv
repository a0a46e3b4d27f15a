// Idle-skip aligner

module pcu_aligner (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // S2 register
  input  logic         s2_valid,
  input  logic [127:0] s2_data,
  input  logic [15:0]  s2_kept,
  input  logic [63:0]  s2_shift,
  input  logic [4:0]   s2_old_count,
  input  logic [4:0]   s2_new_count,
  input  logic [4:0]   s2_new_offset,
  input  logic         s2_old_end,
  input  logic         s2_first,
  input  logic         s2_new_end,
  input  logic         s2_split,
  input  logic         s2_lost,
  input  logic         s2_ref_ok,
  input  logic [7:0]   s2_ref_ptr,
  input  logic         s2_lost_ok,
  input  logic [7:0]   s2_lost_ptr,
  input  logic [2:0]   s2_tag,

  // hold of the stages E1 to S2, one copy per stage
  output logic [2:0]   freeze,

  // first word of a packet with a start, in the next cycle and registered,
  // with the three places it can come from and which of them it is
  output logic         next_first,
  output logic [1:0]   next_source,
  output logic [8:0]   source_tag,
  output logic [23:0]  source_ptr,
  output logic [3:0]   cw_start,

  // compare word
  output logic         cw_valid,
  output logic [127:0] cw_data,
  output logic [15:0]  cw_mask,
  output logic [4:0]   cw_fill,
  output logic         cw_beat_end,
  output logic         cw_first,
  output logic         cw_last,
  output logic         cw_lost,
  output logic         cw_ref_ok,
  output logic [7:0]   cw_ref_ptr,
  output logic [2:0]   cw_tag
);

  localparam int QUEUE_DEPTH = 3;

  // Fields of a compare word in the token queue
  localparam int TOKEN_W    = 165;
  localparam int T_MASK     = 128;
  localparam int T_FILL     = 144;
  localparam int T_BEAT_END = 149;
  localparam int T_FIRST    = 150;
  localparam int T_LAST     = 151;
  localparam int T_LOST     = 152;
  localparam int T_REF_OK   = 153;
  localparam int T_REF_PTR  = 154;
  localparam int T_TAG      = 162;

  function automatic logic [TOKEN_W-1:0] token(
    input logic [2:0]   tag,
    input logic [7:0]   ref_ptr,
    input logic         ref_ok,
    input logic         lost,
    input logic         last,
    input logic         first,
    input logic         beat_end,
    input logic [4:0]   fill,
    input logic [15:0]  mask,
    input logic [127:0] data
  );
    return {tag, ref_ptr, ref_ok, lost, last, first, beat_end, fill, mask, data};
  endfunction

  function automatic logic [15:0] low_bytes(input logic [4:0] count);
    logic [15:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[index] = (5'(index) < count);
    end
    return mask;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [4:0] count);
    logic [127:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[8*index +: 8] = {8{5'(index) < count}};
    end
    return mask;
  endfunction

  logic [127:0] old_word;
  logic [127:0] new_word;

  // A1 register
  logic         a1_valid;
  logic [127:0] a1_old_data;
  logic [127:0] a1_new_data;
  logic [4:0]   a1_old_count;
  logic [4:0]   a1_new_count;
  logic         a1_old_end;
  logic         a1_first;
  logic         a1_new_end;
  logic         a1_split;
  logic         a1_lost;
  logic         a1_ref_ok;
  logic [7:0]   a1_ref_ptr;
  logic         a1_lost_ok;
  logic [7:0]   a1_lost_ptr;
  logic [2:0]   a1_tag;

  // A2 state
  logic [127:0] acc_data;
  (* keep *) logic [3:0] offset [5];
  logic [15:0]  unsent;
  logic         open;
  logic         open_first;
  logic         open_ref_ok;
  logic [7:0]   open_ref_ptr;
  logic [2:0]   open_tag;
  logic [TOKEN_W-1:0] queue [QUEUE_DEPTH];
  logic [1:0]   queue_count;

  logic         freeze_a1;
  logic         freeze_a2;
  logic         consume;
  logic [255:0] window;
  logic [4:0]   total;
  logic         full;
  logic [4:0]   low_end;
  logic [15:0]  arrived;
  logic [TOKEN_W-1:0] forced [4];
  logic [3:0]   forced_valid;
  logic [TOKEN_W-1:0] list [QUEUE_DEPTH + 4];
  logic [2:0]   list_count;
  logic         head_blocked;
  logic         emit_head;
  logic [TOKEN_W-1:0] partial;
  logic         emit_partial;
  logic [TOKEN_W-1:0] emitted;
  logic         emitted_valid;
  logic [2:0]   queue_next_count;

  logic [127:0] acc_next;
  logic [4:0]   offset_next;
  logic [15:0]  unsent_next;
  logic         open_next;
  logic         open_first_next;

  logic         next_valid;
  logic [4:0]   next_old_count;
  logic         next_old_end;
  logic         next_lost;
  logic         next_forced_new;
  logic         next_full;
  logic         next_adds_old;
  logic [2:0]   next_forced;
  logic         freeze_next;

  // A1: compact the kept bytes of both packets
  pcu_compact u_compact (
    .data       (s2_data),
    .kept       (s2_kept),
    .shift      (s2_shift),
    .new_offset (s2_new_offset),
    .old_word   (old_word),
    .new_word   (new_word)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      a1_valid   <= 1'b0;
      a1_old_end <= 1'b0;
      a1_first   <= 1'b0;
      a1_lost    <= 1'b0;
    end else if (!freeze_a1) begin
      a1_valid   <= s2_valid;
      a1_old_end <= s2_old_end;
      a1_first   <= s2_first;
      a1_lost    <= s2_lost;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze_a1) begin
      a1_old_data  <= old_word & byte_mask(s2_old_count);
      a1_new_data  <= new_word & byte_mask(s2_new_count);
      a1_old_count <= s2_old_count;
      a1_new_count <= s2_new_count;
      a1_new_end   <= s2_new_end;
      a1_split     <= s2_split;
      a1_ref_ok    <= s2_ref_ok;
      a1_ref_ptr   <= s2_ref_ptr;
      a1_lost_ok   <= s2_lost_ok;
      a1_lost_ptr  <= s2_lost_ptr;
      a1_tag       <= s2_tag;
    end
  end

  // A2: append the open packet's bytes at the current offset
  assign consume = a1_valid && !freeze_a2;

  // Each group of eight window bytes takes its shift from its own copy of
  // the offset, to keep the select's fan-out short.
  always_comb begin
    window = {128'd0, acc_data};
    for (int group = 0; group < 4; group++) begin
      logic [255:0] shifted;
      shifted = {128'd0, a1_old_data} << {offset[group], 3'b000};
      window[64*group +: 64] = window[64*group +: 64] | shifted[64*group +: 64];
    end
  end

  assign total   = {1'b0, offset[4]} + a1_old_count;
  assign full    = total[4];
  assign low_end = full ? 5'd16 : total;
  assign arrived = low_bytes(low_end) & ~low_bytes({1'b0, offset[4]});

  // Build the tokens that this word makes
  always_comb begin
    // complete word of the open packet
    forced[0] = token(open_tag, open_ref_ptr, open_ref_ok, 1'b0, a1_old_end && total == 5'd16,
                      open_first, 1'b1, 5'd16, unsent | arrived, window[127:0]);
    forced_valid[0] = consume && open && full;

    // last word of the open packet
    if (full) begin
      forced[1] = token(open_tag, open_ref_ptr, open_ref_ok, 1'b0, 1'b1, 1'b0, 1'b0,
                        total - 5'd16, low_bytes(total - 5'd16), window[255:128]);
    end else begin
      forced[1] = token(open_tag, open_ref_ptr, open_ref_ok, 1'b0, 1'b1, open_first, 1'b0,
                        total, unsent | arrived, window[127:0]);
    end
    forced_valid[1] = consume && open && a1_old_end && total != 5'd16;

    // lost start
    forced[2] = token(3'd0, a1_lost_ptr, a1_lost_ok, 1'b1, 1'b0, 1'b0, 1'b0, 5'd0, 16'd0, 128'd0);
    forced_valid[2] = consume && a1_lost;

    // new packet that ends or fills its first word here
    forced[3] = token(a1_tag, a1_ref_ptr, a1_ref_ok, 1'b0, a1_new_end, 1'b1, a1_new_count[4],
                      a1_new_count, low_bytes(a1_new_count), a1_new_data);
    forced_valid[3] = consume && a1_first && (a1_new_end || a1_new_count[4]);
  end

  // Queue the tokens behind those already waiting. Each token's place is
  // found on its own, so that the selects do not form a chain.
  always_comb begin
    logic [2:0] place [4];
    for (int index = 0; index < 4; index++) begin
      place[index] = {1'b0, queue_count};
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (earlier < index) begin
          place[index] = place[index] + 3'(forced_valid[earlier]);
        end
      end
    end
    for (int index = 0; index < QUEUE_DEPTH + 4; index++) begin
      list[index] = '0;
      if (index < QUEUE_DEPTH && 3'(index) < {1'b0, queue_count}) begin
        list[index] = queue[index];
      end
      for (int source = 0; source < 4; source++) begin
        if (forced_valid[source] && place[source] == 3'(index)) begin
          list[index] = list[index] | forced[source];
        end
      end
    end
    list_count = {1'b0, queue_count} + 3'(forced_valid[0]) + 3'(forced_valid[1])
               + 3'(forced_valid[2]) + 3'(forced_valid[3]);
  end

  // A split hit's first beat is read one cycle late, so its first word
  // must not reach the compare stage in the cycle that brings it. A hit
  // without a start reads no beat and is not held.
  assign head_blocked = (queue_count == 2'd0) && (forced_valid[2:0] == 3'b000)
                     && forced_valid[3] && a1_split && a1_ref_ok;
  assign emit_head    = (list_count != 3'd0) && !head_blocked;

  // Update the accumulator
  always_comb begin
    acc_next        = acc_data;
    offset_next     = {1'b0, offset[4]};
    unsent_next     = unsent;
    open_next       = open;
    open_first_next = open_first;
    if (consume) begin
      if (a1_first) begin
        open_next = !a1_new_end;
        if (a1_new_end || a1_new_count[4]) begin
          acc_next        = '0;
          offset_next     = 5'd0;
          unsent_next     = '0;
          open_first_next = 1'b0;
        end else begin
          acc_next        = a1_new_data;
          offset_next     = a1_new_count;
          unsent_next     = low_bytes(a1_new_count);
          open_first_next = 1'b1;
        end
      end else if (open && a1_old_end) begin
        acc_next        = '0;
        offset_next     = 5'd0;
        unsent_next     = '0;
        open_next       = 1'b0;
        open_first_next = 1'b0;
      end else if (open && full) begin
        acc_next        = window[255:128];
        offset_next     = total - 5'd16;
        unsent_next     = low_bytes(total - 5'd16);
        open_first_next = 1'b0;
      end else if (open) begin
        acc_next    = window[127:0];
        offset_next = total;
        unsent_next = unsent | arrived;
      end
    end
  end

  // Send the bytes not yet compared when nothing else goes out
  always_comb begin
    if (consume && a1_first) begin
      partial = token(a1_tag, a1_ref_ptr, a1_ref_ok, 1'b0, 1'b0, open_first_next, 1'b0,
                      offset_next, unsent_next, acc_next);
    end else begin
      partial = token(open_tag, open_ref_ptr, open_ref_ok, 1'b0, 1'b0, open_first_next, 1'b0,
                      offset_next, unsent_next, acc_next);
    end
    emit_partial = (list_count == 3'd0) && open_next && (unsent_next != 16'd0)
                && !(consume && a1_first && a1_split && a1_ref_ok);
  end

  always_comb begin
    emitted       = emit_head ? list[0] : partial;
    emitted_valid = emit_head || emit_partial;
    queue_next_count = emit_head ? list_count - 3'd1 : list_count;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      open        <= 1'b0;
      open_first  <= 1'b0;
      queue_count <= 2'd0;
      for (int copy = 0; copy < 5; copy++) begin
        offset[copy] <= 4'd0;
      end
    end else begin
      open        <= open_next;
      open_first  <= open_first_next && !emit_partial;
      queue_count <= queue_next_count[1:0];
      for (int copy = 0; copy < 5; copy++) begin
        offset[copy] <= offset_next[3:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    acc_data <= acc_next;
    unsent   <= emit_partial ? 16'd0 : unsent_next;
    if (consume && a1_first) begin
      open_ref_ok  <= a1_ref_ok;
      open_ref_ptr <= a1_ref_ptr;
      open_tag     <= a1_tag;
    end
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue[index] <= emit_head ? list[index + 1] : list[index];
    end
  end

  // Hold the upstream stages when the next word would overfill the queue,
  // or would queue a complete word behind older ones and so delay the rest
  // of its packet
  always_comb begin
    if (freeze_a2) begin
      next_valid      = a1_valid;
      next_old_count  = a1_old_count;
      next_old_end    = a1_old_end;
      next_lost       = a1_lost;
      next_forced_new = a1_first && (a1_new_end || a1_new_count[4]);
    end else begin
      next_valid      = s2_valid;
      next_old_count  = s2_old_count;
      next_old_end    = s2_old_end;
      next_lost       = s2_lost;
      next_forced_new = s2_first && (s2_new_end || s2_new_count[4]);
    end
    next_full     = ({1'b0, offset_next[3:0]} + next_old_count) > 5'd15;
    next_adds_old = open_next && (next_old_end || next_full);
    next_forced   = (next_adds_old ? 3'd2 : 3'd0) + 3'(next_lost) + 3'(next_forced_new);
    freeze_next   = next_valid
      && ((queue_next_count + next_forced > 3'(QUEUE_DEPTH + 1))
       || (queue_next_count != 3'd0 && open_next && !next_old_end && next_full));
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      freeze    <= '0;
      freeze_a1 <= 1'b0;
      freeze_a2 <= 1'b0;
    end else begin
      freeze    <= {3{freeze_next}};
      freeze_a1 <= freeze_next;
      freeze_a2 <= freeze_next;
    end
  end

  // Tell the tracker early whether a packet's first word goes out, and from
  // where, with none of the sums that pick the word itself. A packet whose
  // first word is pending has sent no byte yet, so it has a word to send
  // exactly when it holds or receives a byte or ends.
  always_comb begin
    logic open_sends;
    logic new_sends;
    open_sends = consume ? (a1_old_end || offset[4] != 4'd0 || a1_old_count != 5'd0)
                         : (offset[4] != 4'd0);
    new_sends  = consume && a1_first && !a1_lost && !a1_split
              && (a1_new_end || a1_new_count != 5'd0);
    if (queue_count != 2'd0) begin
      next_first  = queue[0][T_FIRST] && queue[0][T_REF_OK];
      next_source = 2'd0;
    end else if (open) begin
      next_first  = open_first && open_ref_ok && open_sends;
      next_source = 2'd1;
    end else begin
      next_first  = a1_ref_ok && new_sends;
      next_source = 2'd2;
    end
  end

  assign source_tag = {a1_tag, open_tag, queue[0][T_TAG +: 3]};
  assign source_ptr = {a1_ref_ptr, open_ref_ptr, queue[0][T_REF_PTR +: 8]};

  // Load the compare word
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cw_valid <= 1'b0;
      cw_start <= '0;
    end else begin
      cw_valid <= emitted_valid;
      cw_start <= {4{next_first}};
    end
  end

  always_ff @(posedge core_clk) begin
    cw_data     <= emitted[127:0];
    cw_mask     <= emitted[T_MASK +: 16];
    cw_fill     <= emitted[T_FILL +: 5];
    cw_beat_end <= emitted[T_BEAT_END];
    cw_first    <= emitted[T_FIRST];
    cw_last     <= emitted[T_LAST];
    cw_lost     <= emitted[T_LOST];
    cw_ref_ok   <= emitted[T_REF_OK];
    cw_ref_ptr  <= emitted[T_REF_PTR +: 8];
    cw_tag      <= emitted[T_TAG +: 3];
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

  // The early first-word signals match the word sent
  next_first_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n
    || (next_first == (emitted_valid && emitted[T_FIRST] && emitted[T_REF_OK] && !emitted[T_LOST])
        && (!next_first || (source_tag[3*next_source +: 3] == emitted[T_TAG +: 3]
                            && source_ptr[8*next_source +: 8] == emitted[T_REF_PTR +: 8]))));

  // The queue never overfills
  queue_check: assert property (@(posedge core_clk)
    !checks_on || !core_reset_n || queue_next_count <= 3'(QUEUE_DEPTH));

endmodule
