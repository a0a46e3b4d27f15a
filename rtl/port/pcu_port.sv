// Port partition

module pcu_port #(
  parameter int EB_DEPTH = 12
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,

  // PHY receive data on rx_clk
  input  logic [127:0] phy_data,
  input  logic [15:0]  phy_ctrl,

  // expected queue: start FIFO head
  input  logic         xq_start_valid,
  input  logic [7:0]   xq_start_ptr,
  output logic         xq_start_ready,

  // expected queue: read request and return
  output logic         xq_rd_en,
  output logic [7:0]   xq_rd_ptr,
  input  logic         xq_rd_ok,
  input  logic [127:0] xq_rd_data,
  input  logic [15:0]  xq_rd_mask,
  input  logic [4:0]   xq_rd_count,
  input  logic         xq_rd_last,
  output logic [7:0]   xq_release_ptr,

  // configuration, core_clk copies of the registers
  input  logic         config_enable,
  input  logic         config_clear,
  input  logic [7:0]   config_idle_code,
  input  logic [7:0]   config_skip_code,
  input  logic [7:0]   config_align_code,
  input  logic [35:0]  config_sop0_value,
  input  logic [35:0]  config_sop0_mask,
  input  logic [35:0]  config_sop1_value,
  input  logic [35:0]  config_sop1_mask,
  input  logic [7:0]   config_lost_run,

  // status
  output logic [31:0]  status_pass_count,
  output logic [31:0]  status_fail_count,
  output logic [15:0]  status_skip_drops,
  output logic [3:0]   status_overflow,
  output logic         status_locked,
  output logic         status_rx_reset,

  // fail records to the top's fail log
  output logic         fail_valid,
  output logic [62:0]  fail_record,

  // pass and fail flags
  output logic         flag_pass,
  output logic         flag_fail,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */ // chains are stitched on the netlist
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  logic         core_reset_n;

  logic         config_enable_q;
  logic         config_clear_q;
  logic [7:0]   config_idle_code_q;
  logic [7:0]   config_skip_code_q;
  logic [7:0]   config_align_code_q;
  logic [35:0]  config_sop0_value_q;
  logic [35:0]  config_sop0_mask_q;
  logic [35:0]  config_sop1_value_q;
  logic [35:0]  config_sop1_mask_q;
  logic [7:0]   config_lost_run_q;

  logic [4:0]   wr_gray;
  logic [1:0]   rx_phase;
  logic         core_hold;
  logic [EB_DEPTH-1:0] entry_clk;
  logic [143:0] entry_data;
  logic [4*EB_DEPTH-1:0] head_slot;
  logic [4*EB_DEPTH-1:0] look_slot;
  logic [143:0] head_word;
  logic [143:0] look_word;
  logic [3*EB_DEPTH-1:0] look2_slot;
  logic [26:0]  look2_byte;

  logic [2:0]   freeze;
  logic [2:0]   read_stall;

  logic         e1_valid;
  logic         e1_brk;
  logic [127:0] e1_data;
  logic [15:0]  e1_idle;
  logic [15:0]  e1_kept;
  logic [127:0] read_data;
  logic [15:0]  read_ctrl;
  logic [31:0]  read_look_data;
  logic [3:0]   read_look_ctrl;
  logic [23:0]  read_past_data;
  logic [2:0]   read_past_ctrl;
  logic         read_past;
  logic         read_word;
  logic         read_tail_start;
  logic         read_wait;
  logic         e1_wait;

  logic         hit_direct;
  logic         hit_split;
  logic         word_kept;
  logic         read_direct;
  logic [2:0]   read_direct_tag;
  logic [7:0]   read_direct_ptr;
  logic         s1_valid;
  logic         s1_brk;
  logic [127:0] s1_data;
  logic [15:0]  s1_idle;
  logic [15:0]  s1_kept;
  logic [15:0]  s1_hit;
  logic [15:0]  s1_pre;
  logic         s1_split;
  logic         s1_direct;
  logic [2:0]   s1_tag;
  logic [7:0]   s1_ptr;
  logic [63:0]  s1_shift;
  logic [4:0]   s1_run_head;
  logic [4:0]   s1_run_tail;
  logic [4:0]   s1_before_hit;

  logic [2:0]   queue_count;
  logic [7:0]   queue_entry0;
  logic [7:0]   queue_entry1;
  logic [2:0]   next_tag;
  logic [1:0]   queue_pops;
  logic         packet_open;
  logic         s2_read_request;
  logic         s2_read_new_tag;
  logic [7:0]   s2_read_ptr;
  logic [2:0]   s2_read_tag;
  logic         s2_read_cancel;

  logic         s2_valid;
  logic [127:0] s2_data;
  logic [15:0]  s2_kept;
  logic [63:0]  s2_shift;
  logic [4:0]   s2_old_count;
  logic [4:0]   s2_new_count;
  logic [4:0]   s2_new_offset;
  logic         s2_old_end;
  logic         s2_first;
  logic         s2_new_end;
  logic         s2_split;
  logic         s2_lost;
  logic         s2_ref_ok;
  logic [7:0]   s2_ref_ptr;
  logic         s2_lost_ok;
  logic [7:0]   s2_lost_ptr;
  logic [2:0]   s2_tag;

  logic         next_first;
  logic [3:0]   cw_start;
  logic [1:0]   next_source;
  logic [8:0]   source_tag;
  logic [23:0]  source_ptr;
  logic         cw_valid;
  logic [127:0] cw_data;
  logic [15:0]  cw_mask;
  logic [4:0]   cw_fill;
  logic         cw_beat_end;
  logic         cw_first;
  logic         cw_last;
  logic         cw_lost;
  logic         cw_ref_ok;
  logic [7:0]   cw_ref_ptr;
  logic [2:0]   cw_tag;

  logic [127:0] beat_data;
  logic [15:0]  beat_mask;
  logic [4:0]   beat_count_data;
  logic         beat_last_data;
  logic         compare_on;
  logic         past_end;
  logic         late;
  logic         exact;
  logic         live;
  logic [11:0]  beat_index;

  logic         c1_valid;
  logic         c1_first;
  logic         c1_ref_ok;
  logic         c1_lost;
  logic         c1_last;
  logic         c1_live;
  logic         c1_late;
  logic         c1_compared;
  logic         c1_long;
  logic         c1_exact;
  logic [15:0]  c1_diff;
  logic [7:0]   c1_rx_byte;
  logic [7:0]   c1_exp_byte;
  logic [11:0]  c1_beat;
  logic [11:0]  c1_end_beat;

  // Register the core reset and the configuration at the edge
  // The reset is registered once more for its fan-out, so every core_clk flop
  // here leaves reset one cycle after core_rst_n rises at the port.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      config_enable_q <= 1'b0;
      config_clear_q  <= 1'b0;
    end else begin
      config_enable_q <= config_enable;
      config_clear_q  <= config_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    config_idle_code_q  <= config_idle_code;
    config_skip_code_q  <= config_skip_code;
    config_align_code_q <= config_align_code;
    config_sop0_value_q <= config_sop0_value;
    config_sop0_mask_q  <= config_sop0_mask;
    config_sop1_value_q <= config_sop1_value;
    config_sop1_mask_q  <= config_sop1_mask;
    config_lost_run_q   <= config_lost_run;
  end

  // W: capture and buffer write
  pcu_eb_write #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_write (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .scan_en    (scan_en),
    .phy_data   (phy_data),
    .phy_ctrl   (phy_ctrl),
    .core_hold  (core_hold),
    .wr_gray    (wr_gray),
    .rx_phase   (rx_phase),
    .entry_clk  (entry_clk),
    .entry_data (entry_data)
  );

  pcu_eb_store #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_store (
    .entry_clk  (entry_clk),
    .entry_data (entry_data),
    .head_slot  (head_slot),
    .look_slot  (look_slot),
    .look2_slot (look2_slot),
    .head_word  (head_word),
    .look_word  (look_word),
    .look2_byte (look2_byte)
  );

  // E1: buffer read
  pcu_eb_read #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_read (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .wr_gray           (wr_gray),
    .rx_phase          (rx_phase),
    .core_hold         (core_hold),
    .head_slot         (head_slot),
    .look_slot         (look_slot),
    .look2_slot        (look2_slot),
    .head_word         (head_word),
    .look_word         (look_word),
    .look2_byte        (look2_byte),
    .config_enable     (config_enable_q),
    .config_clear      (config_clear_q),
    .config_idle_code  (config_idle_code_q),
    .config_skip_code  (config_skip_code_q),
    .config_align_code (config_align_code_q),
    .hold              (freeze[0] || read_stall[0]),
    .read_data         (read_data),
    .read_ctrl         (read_ctrl),
    .read_look_data    (read_look_data),
    .read_look_ctrl    (read_look_ctrl),
    .read_past_data    (read_past_data),
    .read_past_ctrl    (read_past_ctrl),
    .read_past         (read_past),
    .read_word         (read_word),
    .read_tail_start   (read_tail_start),
    .read_wait         (read_wait),
    .e1_wait           (e1_wait),
    .e1_valid          (e1_valid),
    .e1_brk            (e1_brk),
    .e1_data           (e1_data),
    .e1_idle           (e1_idle),
    .e1_kept           (e1_kept),
    .status_overflow   (status_overflow),
    .status_locked     (status_locked),
    .status_rx_reset   (status_rx_reset),
    .status_skip_drops (status_skip_drops)
  );

  // S1: start-of-packet search
  pcu_sop_search u_sop_search (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .hold              (freeze[1] || read_stall[1]),
    .config_sop0_value (config_sop0_value_q),
    .config_sop0_mask  (config_sop0_mask_q),
    .config_sop1_value (config_sop1_value_q),
    .config_sop1_mask  (config_sop1_mask_q),
    .config_skip_code  (config_skip_code_q),
    .config_align_code (config_align_code_q),
    .read_data         (read_data),
    .read_ctrl         (read_ctrl),
    .read_look_data    (read_look_data),
    .read_look_ctrl    (read_look_ctrl),
    .read_past_data    (read_past_data),
    .read_past_ctrl    (read_past_ctrl),
    .read_past         (read_past),
    .read_word         (read_word),
    .read_tail_start   (read_tail_start),
    .read_wait         (read_wait),
    .e1_wait           (e1_wait),
    .e1_valid          (e1_valid),
    .e1_brk            (e1_brk),
    .e1_data           (e1_data),
    .e1_idle           (e1_idle),
    .e1_kept           (e1_kept),
    .hit_direct        (hit_direct),
    .hit_split         (hit_split),
    .word_kept         (word_kept),
    .read_direct       (read_direct),
    .read_tag          (read_direct_tag),
    .read_ptr          (read_direct_ptr),
    .s1_valid          (s1_valid),
    .s1_brk            (s1_brk),
    .s1_data           (s1_data),
    .s1_idle           (s1_idle),
    .s1_kept           (s1_kept),
    .s1_hit            (s1_hit),
    .s1_pre            (s1_pre),
    .s1_split          (s1_split),
    .s1_direct         (s1_direct),
    .s1_tag            (s1_tag),
    .s1_ptr            (s1_ptr),
    .s1_shift          (s1_shift),
    .s1_run_head       (s1_run_head),
    .s1_run_tail       (s1_run_tail),
    .s1_before_hit     (s1_before_hit)
  );

  // S2: classify
  pcu_classify u_classify (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .freeze          (freeze[2]),
    .stall           (read_stall[2]),
    .config_lost_run (config_lost_run_q),
    .s1_valid        (s1_valid),
    .s1_brk          (s1_brk),
    .s1_data         (s1_data),
    .s1_idle         (s1_idle),
    .s1_kept         (s1_kept),
    .s1_hit          (s1_hit),
    .s1_pre          (s1_pre),
    .s1_split        (s1_split),
    .s1_direct       (s1_direct),
    .s1_tag          (s1_tag),
    .s1_ptr          (s1_ptr),
    .s1_shift        (s1_shift),
    .s1_run_head     (s1_run_head),
    .s1_run_tail     (s1_run_tail),
    .s1_before_hit   (s1_before_hit),
    .queue_count     (queue_count),
    .queue_entry0    (queue_entry0),
    .queue_entry1    (queue_entry1),
    .next_tag        (next_tag),
    .queue_pops      (queue_pops),
    .packet_open     (packet_open),
    .read_request    (s2_read_request),
    .read_new_tag    (s2_read_new_tag),
    .read_ptr        (s2_read_ptr),
    .read_tag        (s2_read_tag),
    .read_cancel     (s2_read_cancel),
    .s2_valid        (s2_valid),
    .s2_data         (s2_data),
    .s2_kept         (s2_kept),
    .s2_shift        (s2_shift),
    .s2_old_count    (s2_old_count),
    .s2_new_count    (s2_new_count),
    .s2_new_offset   (s2_new_offset),
    .s2_old_end      (s2_old_end),
    .s2_first        (s2_first),
    .s2_new_end      (s2_new_end),
    .s2_split        (s2_split),
    .s2_lost         (s2_lost),
    .s2_ref_ok       (s2_ref_ok),
    .s2_ref_ptr      (s2_ref_ptr),
    .s2_lost_ok      (s2_lost_ok),
    .s2_lost_ptr     (s2_lost_ptr),
    .s2_tag          (s2_tag)
  );

  // A1 and A2: idle-skip aligner
  pcu_aligner u_aligner (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .s2_valid      (s2_valid),
    .s2_data       (s2_data),
    .s2_kept       (s2_kept),
    .s2_shift      (s2_shift),
    .s2_old_count  (s2_old_count),
    .s2_new_count  (s2_new_count),
    .s2_new_offset (s2_new_offset),
    .s2_old_end    (s2_old_end),
    .s2_first      (s2_first),
    .s2_new_end    (s2_new_end),
    .s2_split      (s2_split),
    .s2_lost       (s2_lost),
    .s2_ref_ok     (s2_ref_ok),
    .s2_ref_ptr    (s2_ref_ptr),
    .s2_lost_ok    (s2_lost_ok),
    .s2_lost_ptr   (s2_lost_ptr),
    .s2_tag        (s2_tag),
    .freeze        (freeze),
    .next_first    (next_first),
    .cw_start      (cw_start),
    .next_source   (next_source),
    .source_tag    (source_tag),
    .source_ptr    (source_ptr),
    .cw_valid      (cw_valid),
    .cw_data       (cw_data),
    .cw_mask       (cw_mask),
    .cw_fill       (cw_fill),
    .cw_beat_end   (cw_beat_end),
    .cw_first      (cw_first),
    .cw_last       (cw_last),
    .cw_lost       (cw_lost),
    .cw_ref_ok     (cw_ref_ok),
    .cw_ref_ptr    (cw_ref_ptr),
    .cw_tag        (cw_tag)
  );

  // Queue reads and tracker
  pcu_tracker u_tracker (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .freeze          (freeze[2]),
    .xq_start_valid  (xq_start_valid),
    .xq_start_ptr    (xq_start_ptr),
    .xq_start_ready  (xq_start_ready),
    .xq_rd_en        (xq_rd_en),
    .xq_rd_ptr       (xq_rd_ptr),
    .xq_rd_ok        (xq_rd_ok),
    .xq_rd_data      (xq_rd_data),
    .xq_rd_mask      (xq_rd_mask),
    .xq_rd_count     (xq_rd_count),
    .xq_rd_last      (xq_rd_last),
    .xq_release_ptr  (xq_release_ptr),
    .s1_word         (word_kept),
    .s1_in_packet    (packet_open),
    .s1_hit_direct   (hit_direct),
    .s1_hit_split    (hit_split),
    .s2_word_hit     (s1_valid && (|s1_hit)),
    .s2_word_pending (s1_valid && (|s1_hit) && !s1_direct),
    .read_direct     (read_direct),
    .read_direct_tag (read_direct_tag),
    .read_direct_ptr (read_direct_ptr),
    .queue_count     (queue_count),
    .queue_entry0    (queue_entry0),
    .queue_entry1    (queue_entry1),
    .next_tag        (next_tag),
    .queue_pops      (queue_pops),
    .s2_read_request (s2_read_request),
    .s2_read_new_tag (s2_read_new_tag),
    .s2_read_ptr     (s2_read_ptr),
    .s2_read_tag     (s2_read_tag),
    .s2_read_cancel  (s2_read_cancel),
    .read_stall      (read_stall),
    .cw_start        (cw_start),
    .next_first      (next_first),
    .next_source     (next_source),
    .source_tag      (source_tag),
    .source_ptr      (source_ptr),
    .cw_valid        (cw_valid),
    .cw_mask         (cw_mask),
    .cw_fill         (cw_fill),
    .cw_beat_end     (cw_beat_end),
    .cw_first        (cw_first),
    .cw_last         (cw_last),
    .cw_lost         (cw_lost),
    .cw_ref_ok       (cw_ref_ok),
    .cw_ref_ptr      (cw_ref_ptr),
    .cw_tag          (cw_tag),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_last_data  (beat_last_data),
    .beat_count_data (beat_count_data),
    .compare_on      (compare_on),
    .past_end        (past_end),
    .late            (late),
    .exact           (exact),
    .live            (live),
    .beat_index      (beat_index)
  );

  // C1: masked compare
  pcu_compare u_compare (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .cw_valid     (cw_valid),
    .cw_data      (cw_data),
    .cw_mask      (cw_mask),
    .cw_beat_end  (cw_beat_end),
    .cw_first     (cw_first),
    .cw_last      (cw_last),
    .cw_lost      (cw_lost),
    .cw_ref_ok    (cw_ref_ok),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_count_data (beat_count_data),
    .beat_last_data  (beat_last_data),
    .compare_on   (compare_on),
    .past_end     (past_end),
    .late         (late),
    .exact        (exact),
    .live         (live),
    .beat_index   (beat_index),
    .c1_valid     (c1_valid),
    .c1_first     (c1_first),
    .c1_ref_ok    (c1_ref_ok),
    .c1_lost      (c1_lost),
    .c1_last      (c1_last),
    .c1_live      (c1_live),
    .c1_late      (c1_late),
    .c1_compared  (c1_compared),
    .c1_long      (c1_long),
    .c1_exact     (c1_exact),
    .c1_diff      (c1_diff),
    .c1_rx_byte   (c1_rx_byte),
    .c1_exp_byte  (c1_exp_byte),
    .c1_beat      (c1_beat),
    .c1_end_beat  (c1_end_beat)
  );

  // C2: results
  pcu_result u_result (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .config_clear      (config_clear_q),
    .c1_valid          (c1_valid),
    .c1_first          (c1_first),
    .c1_ref_ok         (c1_ref_ok),
    .c1_lost           (c1_lost),
    .c1_last           (c1_last),
    .c1_live           (c1_live),
    .c1_late           (c1_late),
    .c1_compared       (c1_compared),
    .c1_long           (c1_long),
    .c1_exact          (c1_exact),
    .c1_diff           (c1_diff),
    .c1_rx_byte        (c1_rx_byte),
    .c1_exp_byte       (c1_exp_byte),
    .c1_beat           (c1_beat),
    .c1_end_beat       (c1_end_beat),
    .flag_pass         (flag_pass),
    .flag_fail         (flag_fail),
    .fail_valid        (fail_valid),
    .fail_record       (fail_record),
    .status_pass_count (status_pass_count),
    .status_fail_count (status_fail_count)
  );

  // Chains are stitched on the netlist
  assign scan_out = 5'd0;

endmodule
