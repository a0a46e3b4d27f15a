// Start-of-packet search

module pcu_sop_search (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         hold,

  // configuration
  input  logic [35:0]  config_sop0_value,
  input  logic [35:0]  config_sop0_mask,
  input  logic [35:0]  config_sop1_value,
  input  logic [35:0]  config_sop1_mask,
  input  logic [7:0]   config_skip_code,
  input  logic [7:0]   config_align_code,

  // word being read in E1, with the first bytes of its lookahead entry, or
  // of the entry after that when the read drops the lookahead as a skip
  // column (read_past). While e1_wait is set, E1 holds a word read with a
  // skip column behind it, and the head is the word after that column.
  input  logic [127:0] read_data,
  input  logic [15:0]  read_ctrl,
  input  logic [31:0]  read_look_data,
  input  logic [3:0]   read_look_ctrl,
  input  logic [23:0]  read_past_data,
  input  logic [2:0]   read_past_ctrl,
  input  logic         read_past,
  input  logic         read_word,
  output logic         read_tail_start,
  input  logic         read_wait,
  input  logic         e1_wait,

  // E1 register
  input  logic         e1_valid,
  input  logic         e1_brk,
  input  logic [127:0] e1_data,
  input  logic [15:0]  e1_idle,
  input  logic [15:0]  e1_kept,

  // hit seen by the queue request logic in this cycle
  output logic         hit_direct,
  output logic         hit_split,
  output logic         word_kept,

  // read issued for this word by the request logic
  input  logic         read_direct,
  input  logic [2:0]   read_tag,
  input  logic [7:0]   read_ptr,

  // S1 register
  output logic         s1_valid,
  output logic         s1_brk,
  output logic [127:0] s1_data,
  output logic [15:0]  s1_idle,
  output logic [15:0]  s1_kept,
  output logic [15:0]  s1_hit,
  output logic [15:0]  s1_pre,
  output logic         s1_split,
  output logic         s1_direct,
  output logic [2:0]   s1_tag,
  output logic [7:0]   s1_ptr,
  output logic [63:0]  s1_shift,
  output logic [4:0]   s1_run_head,
  output logic [4:0]   s1_run_tail,
  output logic [4:0]   s1_before_hit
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

  logic [159:0] window_data;
  logic [19:0]  window_ctrl;
  logic [19:0]  look_removed;
  logic [19:0]  look_fits [2][4];
  logic [2:0]   past_removed;
  logic [2:0]   past_fits [2][4];
  logic [3:0]   trailing [2];
  logic [19:0]  drop_removed;
  logic [19:0]  drop_fits [2][4];
  logic [15:0]  look_layout [8];
  logic [15:0]  past_layout [8];
  logic [15:0]  read_layout [8];
  logic [15:0]  e1_layout [8];
  logic         e1_hidden;
  logic [3:0]   e1_tail_ctrl;
  logic [15:0]  match;
  logic [15:0]  first_hit;
  logic [15:0]  pre;
  logic [15:0]  idle;
  logic [15:0]  kept;
  logic         split;
  logic [4:0]   kept_before [16];
  logic [63:0]  shift;
  logic [4:0]   run_head;
  logic [4:0]   run_tail;
  logic [4:0]   before_hit;

  // Take the last bytes of a waiting word from E1, with the first bytes of
  // the word after its skip column
  assign window_data[95:0]   = read_data[95:0];
  assign window_ctrl[11:0]   = read_ctrl[11:0];
  assign window_data[159:96] = e1_wait ? {read_data[31:0], e1_data[127:96]}
                                       : {read_look_data, read_data[127:96]};
  assign window_ctrl[19:12]  = e1_wait ? {read_ctrl[3:0], e1_tail_ctrl}
                                       : {read_look_ctrl, read_ctrl[15:12]};

  // Test one byte against one pattern byte
  function automatic logic fits_byte(input logic flag, input logic [7:0] data,
                                     input logic [35:0] value, input logic [35:0] mask,
                                     input int index);
    return ((({flag, data} ^ {value[32+index], value[8*index +: 8]})
             & {mask[32+index], mask[8*index +: 8]}) == 9'd0);
  endfunction

  // Mark skip and alignment symbols, which the pattern test passes over
  function automatic logic fill_byte(input logic flag, input logic [7:0] data);
    return flag && (data == config_skip_code || data == config_align_code);
  endfunction

  // Find the pattern bytes after the last compared one, which fit anything
  always_comb begin
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 4; index++) begin
        logic [35:0] mask;
        mask = (pattern == 0) ? config_sop0_mask : config_sop1_mask;
        trailing[pattern][index] = 1'b1;
        for (int later = index; later < 4; later++) begin
          trailing[pattern][index] = trailing[pattern][index]
                                  && mask[32+later] == 1'b0 && mask[8*later +: 8] == 8'd0;
        end
      end
    end
  end

  // Test every byte of the window and of the entry after the lookahead
  // against every pattern byte
  always_comb begin
    for (int position = 0; position < 20; position++) begin
      look_removed[position] = fill_byte(window_ctrl[position], window_data[8*position +: 8]);
    end
    for (int position = 0; position < 3; position++) begin
      past_removed[position] = fill_byte(read_past_ctrl[position], read_past_data[8*position +: 8]);
    end
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 4; index++) begin
        logic [35:0] value;
        logic [35:0] mask;
        value = (pattern == 0) ? config_sop0_value : config_sop1_value;
        mask  = (pattern == 0) ? config_sop0_mask : config_sop1_mask;
        for (int position = 0; position < 20; position++) begin
          look_fits[pattern][index][position] = trailing[pattern][index] || (!look_removed[position]
            && fits_byte(window_ctrl[position], window_data[8*position +: 8], value, mask, index));
        end
        for (int position = 0; position < 3; position++) begin
          past_fits[pattern][index][position] = trailing[pattern][index] || (!past_removed[position]
            && fits_byte(read_past_ctrl[position], read_past_data[8*position +: 8], value, mask, index));
        end
      end
    end
  end

  // Test the window as read, and again with the lookahead bytes taken from
  // the entry after a dropped column, whose fourth byte is not read and fits
  // only a pattern byte that is not compared. Whether the column is dropped
  // is known late in the read, so it picks between the two results.
  always_comb begin
    drop_removed = {1'b0, past_removed, look_removed[15:0]};
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 4; index++) begin
        drop_fits[pattern][index] = {trailing[pattern][index], past_fits[pattern][index],
                                     look_fits[pattern][index][15:0]};
      end
    end

    // Test each pattern at every offset in four layouts, entry 4 pattern +
    // layout: the kept byte at the offset and the next three kept bytes, with
    // one skip or alignment symbol among them nowhere or after pattern byte
    // 0, 1 or 2
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int offset = 0; offset < 16; offset++) begin
        logic on;
        logic head;
        logic drop_head;
        on = (pattern == 0) ? (|config_sop0_mask) : (|config_sop1_mask);

        // test the window as read
        head = on && look_fits[pattern][0][offset];
        look_layout[4*pattern][offset] = head && look_fits[pattern][1][offset+1]
          && look_fits[pattern][2][offset+2] && look_fits[pattern][3][offset+3];
        look_layout[4*pattern+1][offset] = head && look_removed[offset+1] && look_fits[pattern][1][offset+2]
          && look_fits[pattern][2][offset+3] && look_fits[pattern][3][offset+4];
        look_layout[4*pattern+2][offset] = head && look_removed[offset+2] && look_fits[pattern][1][offset+1]
          && look_fits[pattern][2][offset+3] && look_fits[pattern][3][offset+4];
        look_layout[4*pattern+3][offset] = head && look_removed[offset+3] && look_fits[pattern][1][offset+1]
          && look_fits[pattern][2][offset+2] && look_fits[pattern][3][offset+4];

        // test it with the bytes after a dropped column
        drop_head = on && drop_fits[pattern][0][offset];
        past_layout[4*pattern][offset] = drop_head && drop_fits[pattern][1][offset+1]
          && drop_fits[pattern][2][offset+2] && drop_fits[pattern][3][offset+3];
        past_layout[4*pattern+1][offset] = drop_head && drop_removed[offset+1] && drop_fits[pattern][1][offset+2]
          && drop_fits[pattern][2][offset+3] && drop_fits[pattern][3][offset+4];
        past_layout[4*pattern+2][offset] = drop_head && drop_removed[offset+2] && drop_fits[pattern][1][offset+1]
          && drop_fits[pattern][2][offset+3] && drop_fits[pattern][3][offset+4];
        past_layout[4*pattern+3][offset] = drop_head && drop_removed[offset+3] && drop_fits[pattern][1][offset+1]
          && drop_fits[pattern][2][offset+2] && drop_fits[pattern][3][offset+4];
      end
    end
    for (int layout = 0; layout < 8; layout++) begin
      read_layout[layout][11:0]  = look_layout[layout][11:0];
      read_layout[layout][15:12] = read_past ? past_layout[layout][15:12] : look_layout[layout][15:12];
    end
  end

  // Mark a word whose last four bytes can begin a pattern, which must wait
  // for the word after a skip column that is not dropped
  always_comb begin
    read_tail_start = 1'b0;
    for (int offset = 12; offset < 16; offset++) begin
      read_tail_start = read_tail_start || ((|config_sop0_mask) && look_fits[0][0][offset])
                                        || ((|config_sop1_mask) && look_fits[1][0][offset]);
    end
  end

  // Keep the layouts beside the E1 register, and join both patterns' layouts
  // there, which the read cycle has no time for. They are cleared for a
  // cycle without a word. A waiting word keeps its first twelve and takes
  // its last four when the search finishes. Its wait, which is known late,
  // is kept in a register of its own, so that the match needs no E1 valid
  // bit, whose fan-out would slow the lowest-offset pick.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int layout = 0; layout < 8; layout++) begin
        e1_layout[layout] <= '0;
      end
      e1_hidden <= 1'b0;
    end else begin
      e1_hidden <= read_wait;
      if (!hold) begin
        for (int layout = 0; layout < 8; layout++) begin
          e1_layout[layout][15:12] <= read_layout[layout][15:12] & {4{read_word}};
          if (!e1_wait) begin
            e1_layout[layout][11:0] <= read_layout[layout][11:0] & {12{read_word}};
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hold && !e1_wait) begin
      e1_tail_ctrl <= read_ctrl[15:12];
    end
  end

  always_comb begin
    match = '0;
    for (int layout = 0; layout < 8; layout++) begin
      match = match | e1_layout[layout];
    end
    match = match & {16{!e1_hidden}};
  end

  // Keep the lowest offset
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int offset = 0; offset < 16; offset++) begin
      first_hit[offset] = match[offset] && !seen;
      seen              = seen || match[offset];
      pre[offset]       = !seen;
    end
  end

  assign idle  = e1_idle;
  assign kept  = e1_kept;
  assign split = |(kept & pre);

  // Count kept bytes for the compaction and the lost-start run
  always_comb begin
    logic seen_idle;
    logic [15:0] head_run;
    logic [15:0] tail_run;
    seen_idle = 1'b0;
    for (int index = 0; index < 16; index++) begin
      seen_idle       = seen_idle || idle[index];
      head_run[index] = !seen_idle;
    end
    seen_idle = 1'b0;
    for (int index = 15; index >= 0; index--) begin
      seen_idle       = seen_idle || idle[index];
      tail_run[index] = !seen_idle;
    end
    run_head = ones(kept & head_run);
    run_tail = ones(kept & tail_run);
    before_hit = 5'd0;
    for (int index = 0; index < 16; index++) begin
      kept_before[index] = ones(kept & ((16'd1 << index) - 16'd1));
      shift[4*index +: 4] = 4'(5'(index) - kept_before[index]);
      before_hit = before_hit | (kept_before[index] & {5{first_hit[index]}});
    end
    if (!(|first_hit)) begin
      before_hit = ones(kept);
    end
  end

  // A hit with kept bytes ahead of it reads its first beat one cycle later
  assign hit_direct = (|match) && !split;
  assign hit_split  = (|match) && split;
  assign word_kept  = e1_valid && (|kept);

  // Load the S1 register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s1_valid  <= 1'b0;
      s1_brk    <= 1'b0;
      s1_direct <= 1'b0;
    end else if (!hold) begin
      s1_valid  <= e1_valid;
      s1_brk    <= e1_brk;
      s1_direct <= read_direct;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hold) begin
      s1_data  <= e1_data;
      s1_idle  <= idle;
      s1_kept  <= kept;
      s1_hit   <= first_hit;
      s1_pre   <= pre;
      s1_split <= split && (|match);
      s1_tag   <= read_tag;
      s1_ptr   <= read_ptr;
      s1_shift      <= shift;
      s1_run_head   <= run_head;
      s1_run_tail   <= run_tail;
      s1_before_hit <= before_hit;
    end
  end

endmodule
