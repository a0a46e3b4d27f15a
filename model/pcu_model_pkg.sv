// Benxi-PCU reference model

`timescale 1ns/1fs

package pcu_model_pkg;

  localparam int PORTS = 4;
  localparam int LOG_ENTRIES = 256;
  localparam int HISTORY = 64;

  typedef enum int {
    MISMATCH   = 0,
    SHORT      = 1,
    LONG       = 2,
    UNEXPECTED = 3,
    LATE       = 4,
    LOST_START = 5
  } reason_e;

  // Register copies of one port
  class port_settings;
    bit        enable;
    bit [7:0]  idle_code;
    bit [7:0]  skip_code;
    bit [7:0]  align_code;
    bit [31:0] sop_value [2];
    bit [31:0] sop_mask [2];
    bit [3:0]  sop_flags [2];
    bit [3:0]  sop_flag_mask [2];
    bit [7:0]  lost_run;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      enable = 1'b0;
      idle_code = 8'h07;
      skip_code = 8'h1C;
      align_code = 8'h7C;
      for (int n = 0; n < 2; n++) begin
        sop_value[n] = '0;
        sop_mask[n] = '0;
        sop_flags[n] = '0;
        sop_flag_mask[n] = '0;
      end
      lost_run = '0;
    endfunction

    function bit [31:0] codes_register();
      return {8'h00, align_code, skip_code, idle_code};
    endfunction

    function bit [31:0] sop_ctrl_register(int n);
      return {20'h0, sop_flag_mask[n], 4'h0, sop_flags[n]};
    endfunction

    function bit pattern_enabled(int n);
      return (sop_mask[n] != 0) || (sop_flag_mask[n] != 0);
    endfunction

    function bit is_fill(bit [7:0] value, bit flag);
      return flag && (value == idle_code || value == skip_code || value == align_code);
    endfunction
  endclass

  typedef class packet_result;

  // One expected packet as the pattern memory controller writes it
  class expected_packet;
    int        serial;
    int        length;
    bit [7:0]  data [];
    bit        compare [];
    bit [4:0]  count_code [];
    int        late_beat;
    int        accepted_beats;
    realtime   accept_time [];
    bit        queued;
    bit        open_start;
    packet_result result;

    function new(int serial, int length);
      int count;
      this.serial = serial;
      this.length = length;
      data = new[beats() * 16];
      compare = new[beats() * 16];
      count_code = new[beats()];
      accept_time = new[beats()];
      foreach (data[i]) begin
        data[i] = 8'($urandom);
        compare[i] = 1'b1;
      end

      // Encode the last beat's count, 16 also as 0 or 17 to 31
      foreach (count_code[b]) count_code[b] = 5'($urandom);
      count = length - 16 * (beats() - 1);
      if (count == 16) begin
        case ($urandom_range(3))
          0: count_code[beats() - 1] = 5'd0;
          1: count_code[beats() - 1] = 5'd17 + 5'($urandom_range(14));
          default: count_code[beats() - 1] = 5'd16;
        endcase
      end else begin
        count_code[beats() - 1] = 5'(count);
      end
      late_beat = -1;
      accepted_beats = 0;
      queued = 1'b0;
      open_start = 1'b0;
      result = null;
    endfunction

    function int beats();
      return (length + 15) / 16;
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] word;
      for (int k = 0; k < 16; k++) word[8*k +: 8] = data[16*beat + k];
      return word;
    endfunction

    function bit [20:0] beat_user(int beat);
      bit [15:0] mask;
      for (int k = 0; k < 16; k++) mask[k] = compare[16*beat + k];
      return {count_code[beat], mask};
    endfunction

    function bit beat_last(int beat);
      return beat == beats() - 1;
    endfunction
  endclass

  // One packet result as the flags, counters and fail log must show it
  class packet_result;
    int        port;
    bit        pass;
    reason_e   reason;
    bit [15:0] number;
    int        beat_low;
    int        beat_high;
    bit [15:0] diff_required;
    bit [15:0] diff_allowed;
    bit [7:0]  received_byte;
    bit [7:0]  expected_byte;
    int        event_word;
    realtime   cut_time;
    int        serial;

    // A start whose expected packet came too close to it to know whether it
    // was taken: kind 1 is that start, kind 2 the next start, which then
    // either takes the packet left behind or finds the queue empty
    int        open_kind;
    packet_result partner;
    int        start_word;
    int        end_word;
    int        beat_count;
    bit        reason_open;

    function new(int port, bit pass, reason_e reason, bit [15:0] number, int beat, int event_word);
      this.port = port;
      this.pass = pass;
      this.reason = reason;
      this.number = number;
      beat_low = (beat > 4095) ? 4095 : beat;
      beat_high = beat_low;
      diff_required = '0;
      diff_allowed = '0;
      received_byte = '0;
      expected_byte = '0;
      this.event_word = event_word;
      cut_time = 0.0;
      serial = -1;
      open_kind = 0;
      partner = null;
      start_word = -1;
      end_word = -1;
      beat_count = 1;
      reason_open = 1'b0;
    endfunction

    // A mismatch reports the differing bytes of its compare word: at least the
    // bytes of the failing stream word, never a byte that matched
    function bit record_matches(bit [62:0] record);
      bit [15:0] diff;
      diff = record[43:28];
      if (record[15:0] != number) return 1'b0;
      if (reason_open) begin
        if (record[46:44] == 3'(UNEXPECTED)) return record[27:16] == 0 && record[62:28] == 0;
        if (record[46:44] != 3'(LATE) || int'(record[27:16]) >= beat_count) return 1'b0;
        return record[62:28] == 0;
      end
      if (int'(record[27:16]) < beat_low || int'(record[27:16]) > beat_high) return 1'b0;
      if (record[46:44] != 3'(reason)) return 1'b0;
      if (reason == MISMATCH) begin
        if ((diff & diff_required) != diff_required) return 1'b0;
        if ((diff & ~diff_allowed) != 0) return 1'b0;
        return record[54:47] == received_byte && record[62:55] == expected_byte;
      end
      return diff == 0 && record[62:47] == 0;
    endfunction

    function string describe();
      string text;
      if (pass) return $sformatf("port %0d packet %0d pass", port, number);
      if (reason_open) return $sformatf("port %0d packet %0d fail UNEXPECTED or LATE", port, number);
      text = $sformatf("port %0d packet %0d fail %s beat %0d", port, number, reason.name(), beat_low);
      if (beat_high != beat_low) text = {text, $sformatf("..%0d", beat_high)};
      if (reason == MISMATCH) begin
        text = {text, $sformatf(" diff %h..%h received %h expected %h",
                                diff_required, diff_allowed, received_byte, expected_byte)};
      end
      return text;
    endfunction
  endclass

  // Decode a fail record for messages
  function automatic string record_text(bit [63:0] record);
    return $sformatf("packet %0d beat %0d diff %h reason %0d received %h expected %h pair-port %0d",
                     record[15:0], record[27:16], record[43:28], record[46:44],
                     record[54:47], record[62:55], record[63]);
  endfunction

  // One port, from its deskewed word stream and its expected packets
  class port_model;
    int             port;
    port_settings   settings;
    expected_packet queue [$];
    packet_result   results [$];
    packet_result   records [$];
    bit [31:0]      pass_count;
    bit [31:0]      fail_count;
    bit [15:0]      packet_number;
    int             errors;
    string          error_text;

    // Word stream
    bit             locked;
    bit [127:0]     pending_data [$];
    bit [15:0]      pending_flags [$];
    int             pending_index [$];
    int             held_index;
    int             last_column;
    bit             hold_word [int];

    // Packet in progress
    bit             in_packet;
    bit             failed;
    bit             discarding;
    expected_packet current;
    int             byte_index;
    int             run_length;
    int             gap_bytes;
    bit [15:0]      current_number;
    int             current_start;
    packet_result   open_first;
    packet_result   start_result;
    packet_result   open_record;
    int             open_beat;
    int             open_word;
    int             word_start_byte [HISTORY];

    function new(int port);
      this.port = port;
      settings = new();
      errors = 0;
      reset();
    endfunction

    // Return to the state after core_rst_n
    function void reset();
      queue.delete();
      results.delete();
      records.delete();
      pass_count = '0;
      fail_count = '0;
      packet_number = '0;
      locked = 1'b0;
      clear_pending();
      last_column = -100;
      hold_word.delete();
      open_first = null;
      end_quietly();
    endfunction

    function void clear_pending();
      pending_data.delete();
      pending_flags.delete();
      pending_index.delete();
    endfunction

    function void clear_counters();
      pass_count = '0;
      fail_count = '0;
      packet_number = '0;
    endfunction

    function void clear_log();
      records.delete();
    endfunction

    function void stimulus_error(string text);
      errors++;
      error_text = $sformatf("model port %0d: %s", port, text);
    endfunction

    function void push_expected(expected_packet packet);
      packet.queued = 1'b1;
      queue.push_back(packet);
    endfunction

    // Take one received word in stream order; lock marks the alignment word
    // that the port deskews on
    function void push_word(bit [127:0] data, bit [15:0] flags, int index, bit lock);
      if (!locked) begin
        if (!lock) return;
        locked = 1'b1;
        clear_pending();
        gap_bytes = 1000;
      end
      pending_data.push_back(data);
      pending_flags.push_back(flags);
      pending_index.push_back(index);
      held_index = pending_index[0];

      // A word is judged once three kept bytes follow it, since the start
      // pattern is tested after skip and alignment symbols are removed
      while (pending_data.size() > 1 && (kept_after() >= 3 || pending_data.size() > 8)) begin
        process_word(pending_data[0], pending_flags[0], pending_index[0]);
        void'(pending_data.pop_front());
        void'(pending_flags.pop_front());
        void'(pending_index.pop_front());
        held_index = pending_index[0];
      end
    endfunction

    function bit removed(bit [7:0] value, bit flag);
      return flag && (value == settings.skip_code || value == settings.align_code);
    endfunction

    // Kept bytes in the words that wait behind the oldest one
    function int kept_after();
      int count;
      count = 0;
      for (int w = 1; w < pending_data.size(); w++) begin
        for (int k = 0; k < 16; k++) count += removed(pending_data[w][8*k +: 8], pending_flags[w][k]) ? 0 : 1;
      end
      return count;
    endfunction

    // Stop reading: a packet in progress is lost without a result
    function void unlock();
      locked = 1'b0;
      clear_pending();
      end_quietly();
    endfunction

    function void end_quietly();
      in_packet = 1'b0;
      failed = 1'b0;
      discarding = 1'b0;
      current = null;
      byte_index = 0;
      run_length = 0;
      gap_bytes = 1000;
      open_record = null;
    endfunction

    // End the packet in progress by a disable or receive reset somewhere in
    // the words from low_word to high_word, which the bench fills with its data
    function packet_result cut(int low_word, int high_word, realtime when);
      packet_result result;
      int low_byte;
      int high_byte;
      result = null;
      close_record();
      if (in_packet && current != null && !failed) begin
        low_byte = (held_index - low_word < HISTORY && low_word <= held_index) ?
                   word_start_byte[low_word % HISTORY] : 0;
        high_byte = byte_index + 16 * (high_word - held_index + 1);
        if (high_byte >= current.length) begin
          stimulus_error("packet may end inside the cut window");
        end
        result = new(port, 1'b0, SHORT, current_number, low_byte / 16, -1);
        result.beat_high = high_byte / 16;
        result.cut_time = when;
        result.serial = current.serial;
        failed = 1'b1;
        fail_count++;
        results.push_back(result);
        records.push_back(result);
      end
      unlock();
      return result;
    endfunction

    function bit pattern_hit(int n, bit [31:0] bytes, bit [3:0] flags);
      if (!settings.pattern_enabled(n)) return 1'b0;
      return ((bytes ^ settings.sop_value[n]) & settings.sop_mask[n]) == 0 &&
             ((flags ^ settings.sop_flags[n]) & settings.sop_flag_mask[n]) == 0;
    endfunction

    // Kept bytes from offset k of the oldest word on, up to four
    function void kept_window(bit [127:0] data, bit [15:0] flags, int k,
                              output bit [31:0] bytes, output bit [3:0] window_flags);
      int count;
      bytes = '0;
      window_flags = '0;
      count = 0;
      for (int i = k; i < 16 && count < 4; i++) begin
        if (!removed(data[8*i +: 8], flags[i])) begin
          bytes[8*count +: 8] = data[8*i +: 8];
          window_flags[count] = flags[i];
          count++;
        end
      end
      for (int w = 1; w < pending_data.size() && count < 4; w++) begin
        for (int i = 0; i < 16 && count < 4; i++) begin
          if (!removed(pending_data[w][8*i +: 8], pending_flags[w][i])) begin
            bytes[8*count +: 8] = pending_data[w][8*i +: 8];
            window_flags[count] = pending_flags[w][i];
            count++;
          end
        end
      end
    endfunction

    function void process_word(bit [127:0] data, bit [15:0] flags, int index);
      int hit;
      bit column;
      bit [31:0] bytes;
      bit [3:0] window_flags;

      // Find the lowest offset that matches either pattern
      hit = -1;
      for (int offset = 0; offset < 16 && hit < 0; offset++) begin
        if (!removed(data[8*offset +: 8], flags[offset])) begin
          kept_window(data, flags, offset, bytes, window_flags);
          if (pattern_hit(0, bytes, window_flags) || pattern_hit(1, bytes, window_flags)) hit = offset;
        end
      end

      // Note skip columns for the latency allowance
      column = 1'b1;
      for (int k = 0; k < 16; k++) begin
        if (!(flags[k] && data[8*k +: 8] == settings.skip_code)) column = 1'b0;
      end
      if (column) last_column = index;

      word_start_byte[index % HISTORY] = byte_index;
      for (int k = 0; k < 16; k++) begin
        if (k == hit) start_packet(index);
        take_byte(data[8*k +: 8], flags[k], index);
      end
    endfunction

    function void start_packet(int index);
      if (in_packet) end_packet(index);
      if (gap_bytes < 16) mark_hold(index);
      close_record();
      discarding = 1'b0;
      in_packet = 1'b1;
      failed = 1'b0;
      byte_index = 0;
      run_length = 0;
      current_number = packet_number;
      current_start = index;
      packet_number++;
      start_result = null;
      if (queue.size() == 0) begin
        current = null;
        start_result = add_fail(UNEXPECTED, 0, index);
      end else begin
        current = queue.pop_front();
      end

      // Pair the start after an open start with it
      if (open_first != null) begin
        if (start_result != null) begin
          start_result.open_kind = open_first.pass ? 2 : 3;
          start_result.partner = open_first;
          open_first.partner = start_result;
        end
        open_first = null;
      end
    endfunction

    // Mark the result of a packet taken at an open start
    function void mark_open(packet_result result);
      if (current == null || !current.open_start) return;
      result.open_kind = 1;
      result.start_word = current_start;
      result.beat_count = current.beats();
      open_first = result;
    endfunction

    // A start after a gap under 16 fill bytes may hold the read for a cycle
    function void mark_hold(int index);
      hold_word[index] = 1'b1;
    endfunction

    function void take_byte(bit [7:0] value, bit flag, int index);
      if (flag && (value == settings.skip_code || value == settings.align_code)) begin
        if (!in_packet) gap_bytes++;
        return;
      end
      if (flag && value == settings.idle_code) begin
        if (in_packet) end_packet(index);
        gap_bytes++;
        discarding = 1'b0;
        run_length = 0;
        return;
      end
      if (in_packet) begin
        packet_byte(value, index);
        return;
      end
      gap_bytes++;
      if (discarding) return;
      run_length++;
      if (settings.lost_run != 0 && run_length > int'(settings.lost_run)) lost_start(index);
    endfunction

    function void lost_start(int index);
      current_number = packet_number;
      packet_number++;
      run_length = 0;
      discarding = 1'b1;

      // A lost start with nothing queued fails and takes nothing
      current = (queue.size() > 0) ? queue.pop_front() : null;
      void'(add_fail(LOST_START, 0, index));
      current = null;
    endfunction

    function void packet_byte(bit [7:0] value, int index);
      int i;
      int beat;
      packet_result result;
      i = byte_index;
      byte_index++;
      gap_bytes = 0;
      beat = i / 16;

      // Collect the rest of a mismatching beat
      if (open_record != null) begin
        if (beat != open_beat || current == null || i >= current.length) begin
          close_record();
        end else if (current.compare[i] && value != current.data[i]) begin
          open_record.diff_allowed[i % 16] = 1'b1;
          if (index == open_word) open_record.diff_required[i % 16] = 1'b1;
        end
      end
      if (current == null || failed) return;

      if (i >= current.length) begin
        void'(add_fail(LONG, beat, index));
        return;
      end
      if (i % 16 == 0 && current.late_beat >= 0 && beat >= current.late_beat) begin
        void'(add_fail(LATE, beat, index));
        return;
      end
      if (current.compare[i] && value != current.data[i]) begin
        result = add_fail(MISMATCH, beat, index);
        result.diff_required[i % 16] = 1'b1;
        result.diff_allowed[i % 16] = 1'b1;
        result.received_byte = value;
        result.expected_byte = current.data[i];
        open_record = result;
        open_beat = beat;
        open_word = index;
      end
    endfunction

    function void close_record();
      open_record = null;
    endfunction

    function void end_packet(int index);
      packet_result result;
      close_record();
      if (current == null && start_result != null) start_result.end_word = index;
      if (current != null && !failed) begin
        if (byte_index == current.length) begin
          result = new(port, 1'b1, MISMATCH, current_number, 0, index);
          result.serial = current.serial;
          current.result = result;
          mark_open(result);
          pass_count++;
          results.push_back(result);
        end else begin
          void'(add_fail(SHORT, byte_index / 16, index));
        end
      end
      in_packet = 1'b0;
      failed = 1'b0;
      current = null;
      start_result = null;
      byte_index = 0;
      run_length = 0;
      gap_bytes = 0;
    endfunction

    function packet_result add_fail(reason_e reason, int beat, int index);
      packet_result result;
      result = new(port, 1'b0, reason, current_number, beat, index);
      if (current != null) begin
        result.serial = current.serial;
        current.result = result;
        mark_open(result);
      end
      failed = 1'b1;
      fail_count++;
      results.push_back(result);
      records.push_back(result);
      return result;
    endfunction
  endclass

endpackage
