// Packet classification

module pcu_classify (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         freeze,
  input  logic         stall,
  input  logic [7:0]   config_lost_run,

  // S1 register
  input  logic         s1_valid,
  input  logic         s1_brk,
  input  logic [127:0] s1_data,
  input  logic [15:0]  s1_idle,
  input  logic [15:0]  s1_kept,
  input  logic [15:0]  s1_hit,
  input  logic [15:0]  s1_pre,
  input  logic         s1_split,
  input  logic         s1_direct,
  input  logic [2:0]   s1_tag,
  input  logic [7:0]   s1_ptr,
  input  logic [63:0]  s1_shift,
  input  logic [4:0]   s1_run_head,
  input  logic [4:0]   s1_run_tail,
  input  logic [4:0]   s1_before_hit,

  // head of the local start queue
  input  logic [2:0]   queue_count,
  input  logic [7:0]   queue_entry0,
  input  logic [7:0]   queue_entry1,
  input  logic [2:0]   next_tag,
  output logic [1:0]   queue_pops,
  output logic         packet_open,

  // first-beat read from this stage
  output logic         read_request,
  output logic         read_new_tag,
  output logic [7:0]   read_ptr,
  output logic [2:0]   read_tag,
  output logic         read_cancel,

  // S2 register
  output logic         s2_valid,
  output logic [127:0] s2_data,
  output logic [15:0]  s2_kept,
  output logic [63:0]  s2_shift,
  output logic [4:0]   s2_old_count,
  output logic [4:0]   s2_new_count,
  output logic [4:0]   s2_new_offset,
  output logic         s2_old_end,
  output logic         s2_first,
  output logic         s2_new_end,
  output logic         s2_split,
  output logic         s2_lost,
  output logic         s2_ref_ok,
  output logic [7:0]   s2_ref_ptr,
  output logic         s2_lost_ok,
  output logic [7:0]   s2_lost_ptr,
  output logic [2:0]   s2_tag
);

  // Count the set bits of a word as a balanced adder tree
  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int index = 0; index < 8; index++) begin
      pairs[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
    end
    for (int index = 0; index < 4; index++) begin
      quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic        in_packet;
  logic        discard;
  logic [7:0]  budget;
  logic        in_packet_now;
  logic        discard_now;
  logic [7:0]  budget_now;

  logic        hit;
  logic        consume;
  logic [15:0] idle_pre;
  logic [15:0] first_run;
  logic [15:0] old_region;
  logic [15:0] new_idle;
  logic [15:0] new_region;
  logic        any_idle_pre;
  logic        new_end;
  logic        old_end;
  logic [15:0] keep_old;
  logic [15:0] keep_new;
  logic [4:0]  run_before_idle;
  logic [4:0]  run_after_idle;
  logic        lost;
  logic        lost_ok;
  logic        start_ok;
  logic [7:0]  start_ptr;
  logic        mispredict;
  logic        split;

  assign consume = !freeze && !stall && (s1_valid || s1_brk);
  assign hit     = s1_valid && (|s1_hit);

  // A break restarts the stream ahead of the word that carries it
  assign in_packet_now = in_packet && !s1_brk;
  assign discard_now   = discard && !s1_brk;
  assign budget_now    = s1_brk ? config_lost_run : budget;

  // Split the word at the hit and at idle bytes
  always_comb begin
    logic seen_first;
    logic seen_new;
    idle_pre   = s1_idle & s1_pre;
    new_idle   = s1_idle & ~s1_pre & ~s1_hit;
    seen_first = 1'b0;
    seen_new   = 1'b0;
    for (int index = 0; index < 16; index++) begin
      seen_first        = seen_first || idle_pre[index];
      first_run[index]  = s1_pre[index] && !seen_first;
      seen_new          = seen_new || new_idle[index];
      new_region[index] = !s1_pre[index] && !seen_new;
    end
  end

  assign any_idle_pre = s1_valid && (|idle_pre);
  assign new_end      = hit && (|new_idle);
  assign old_end      = in_packet && (s1_brk || any_idle_pre || hit);
  assign old_region   = first_run & {16{in_packet_now && s1_valid}};
  assign keep_old     = s1_kept & old_region;
  assign keep_new     = s1_kept & new_region & {16{hit}};

  // Count kept bytes outside a packet for the lost start, up to the first
  // idle or the hit, whichever comes first
  assign run_before_idle = (s1_before_hit < s1_run_head) ? s1_before_hit : s1_run_head;
  assign run_after_idle  = s1_run_tail;
  assign lost = s1_valid && !in_packet_now && !discard_now && (config_lost_run != 8'd0)
             && ({3'd0, run_before_idle} > budget_now);

  // Take starts from the queue in stream order
  assign lost_ok   = lost && (queue_count != 3'd0);
  assign start_ok  = hit && (lost ? (queue_count >= 3'd2) : (queue_count != 3'd0));
  assign start_ptr = lost ? queue_entry1 : queue_entry0;
  assign queue_pops = consume ? (2'(lost_ok) + 2'(start_ok)) : 2'd0;

  // Repeat or cancel a first-beat read that the S1 prediction got wrong
  assign mispredict   = s1_direct && (!start_ok || s1_ptr != queue_entry0);
  assign read_cancel  = consume && mispredict;
  assign read_request = consume && start_ok && (!s1_direct || mispredict);
  assign read_new_tag = !s1_direct;
  assign read_ptr     = start_ptr;
  assign read_tag     = s1_direct ? s1_tag : next_tag;
  assign split        = s1_split || (start_ok && (!s1_direct || mispredict));

  // Step the packet state. The word in S1 continues the packet that this
  // word leaves open.
  assign packet_open = !consume ? in_packet
                     : hit ? !new_end
                     : !any_idle_pre && in_packet_now;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_packet <= 1'b0;
    end else begin
      in_packet <= packet_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      discard <= 1'b0;
      budget  <= 8'd0;
    end else if (consume) begin
      if (hit) begin
        discard <= 1'b0;
        budget  <= config_lost_run;
      end else if (any_idle_pre) begin
        discard <= 1'b0;
        budget  <= ({3'd0, run_after_idle} > config_lost_run) ? 8'd0
                   : config_lost_run - {3'd0, run_after_idle};
      end else begin
        discard <= discard_now || lost;
        if (in_packet_now || discard_now || lost || !s1_valid) begin
          budget <= budget_now;
        end else begin
          budget <= budget_now - {3'd0, run_before_idle};
        end
      end
    end
  end

  // Load the S2 register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s2_valid   <= 1'b0;
      s2_old_end <= 1'b0;
      s2_first   <= 1'b0;
      s2_lost    <= 1'b0;
    end else if (!freeze) begin
      s2_valid   <= consume;
      s2_old_end <= consume && old_end;
      s2_first   <= consume && hit;
      s2_lost    <= consume && lost;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze) begin
      s2_data       <= s1_data;
      s2_kept       <= s1_kept & {16{s1_valid}};
      s2_shift      <= s1_shift;
      s2_old_count  <= ones(keep_old);
      s2_new_count  <= ones(keep_new);
      s2_new_offset <= s1_before_hit;
      s2_new_end    <= new_end;
      s2_split      <= split;
      s2_ref_ok     <= start_ok;
      s2_ref_ptr    <= start_ptr;
      s2_lost_ok    <= lost_ok;
      s2_lost_ptr   <= queue_entry0;
      s2_tag        <= read_tag;
    end
  end

endmodule
