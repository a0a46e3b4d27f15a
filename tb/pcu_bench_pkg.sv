// Benxi-PCU bench environment

`timescale 1ns/1fs

package pcu_bench_pkg;

  import pcu_model_pkg::*;

  // Register map
  localparam bit [12:0] ID_ADDRESS = 13'h000;
  localparam bit [12:0] LOG0_LEVEL_ADDRESS = 13'h010;
  localparam bit [12:0] LOG1_LEVEL_ADDRESS = 13'h014;
  localparam bit [12:0] LOG_CTRL_ADDRESS = 13'h018;
  localparam int CTRL = 'h00;
  localparam int CODES = 'h04;
  localparam int SOP0_VALUE = 'h08;
  localparam int SOP0_MASK = 'h0C;
  localparam int SOP0_CTRL = 'h10;
  localparam int SOP1_VALUE = 'h14;
  localparam int SOP1_MASK = 'h18;
  localparam int SOP1_CTRL = 'h1C;
  localparam int LOST_RUN = 'h20;
  localparam int STATUS = 'h24;
  localparam int PASS_COUNT = 'h28;
  localparam int FAIL_COUNT = 'h2C;
  localparam int SKIP_DROPS = 'h30;
  localparam int LOG_DROPS = 'h34;
  localparam bit [31:0] ID_VALUE = 32'h5043_5501;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  function automatic bit [12:0] port_address(int port, int offset);
    return 13'('h100 + 'h40 * port + offset);
  endfunction

  function automatic bit [12:0] log_address(int log, int entry, int half);
    return 13'('h1000 + 'h800 * log + 8 * entry + 4 * half);
  endfunction

  // Outputs and applied inputs as the top samples them, three quarters into
  // each core_clk cycle
  typedef struct packed {
    bit        core_rst_n;
    bit        cfg_rst_n;
    bit [3:0]  flag_pass;
    bit [3:0]  flag_fail;
    bit [3:0]  tvalid;
    bit [3:0]  tready;
    bit        awvalid;
    bit        awready;
    bit        wvalid;
    bit        wready;
    bit        bvalid;
    bit        bready;
    bit [1:0]  bresp;
    bit        arvalid;
    bit        arready;
    bit [12:0] araddr;
    bit        rvalid;
    bit        rready;
    bit [1:0]  rresp;
    bit [31:0] rdata;
  } pins_t;

  // The top raises these events: each core_clk edge, the drive point a
  // quarter cycle later, and the sample point at three quarters
  pins_t   pins = '0;
  bit      cfg_cycle_start = 1'b0;
  event    core_edge_event;
  realtime core_edge_time = 0.0;
  realtime drive_time = 0.0;
  event    drive_event;
  event    sample_event;
  longint  edge_count = 0;
  longint  drive_count = 0;
  longint  sample_count = 0;

  // Run state shared by every part of the bench
  realtime core_period = 1.0;
  int      errors = 0;
  int      error_lines = 0;
  bit      gates [64] = '{default: 1'b0};

  // Set by the RTL probes when they are bound into the design
  bit      probes_bound = 1'b0;

  // A core_rst_n pulse at a chosen time, which the top applies
  event    core_pulse_event;
  realtime core_pulse_delay = 0.0;
  realtime core_pulse_width = 0.0;

  // AXI4-Lite outputs as a master sees them through 0.4 ns of wire, taken
  // by the top at each core_clk edge
  localparam realtime AXIL_WIRE_DELAY = 0.4;
  bit      wire_awready = 1'b0;
  bit      wire_wready = 1'b0;
  bit      wire_bvalid = 1'b0;
  bit [1:0] wire_bresp = '0;
  bit      wire_arready = 1'b0;
  bit      wire_rvalid = 1'b0;
  bit [1:0] wire_rresp = '0;
  bit [31:0] wire_rdata = '0;

  function automatic void bench_error(string text);
    errors++;
    if (error_lines < 40) begin
      $display("[%0.1f ns] BENCH FAIL %s", $realtime, text);
      error_lines++;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Under Verilator an event that fires while no process waits on it stays
  // triggered, and the next wait on it then ends at once, on a point that
  // has already passed. Each wait therefore runs until the event's count
  // has moved.

  // next core_clk edge
  task automatic next_edge();
    longint seen;
    seen = edge_count;
    while (edge_count == seen) @(core_edge_event);
  endtask

  // next drive point, a quarter cycle after an edge
  task automatic next_drive();
    longint seen;
    seen = drive_count;
    while (drive_count == seen) @(drive_event);
  endtask

  // next sample point, three quarters after an edge
  task automatic next_sample();
    longint seen;
    seen = sample_count;
    while (sample_count == seen) @(sample_event);
  endtask

  // One received byte
  typedef struct packed {
    bit [7:0] value;
    bit       flag;
    bit       pattern_tail;
    bit       filler;
  } token_t;

  typedef enum int {
    JOB_PACKET,
    JOB_FILL,
    JOB_ALIGN,
    JOB_COLUMN,
    JOB_GATE,
    JOB_MARK,
    JOB_RAW,
    JOB_SKIP,
    JOB_WAIT
  } job_kind_e;

  // One step of a port's received stream
  class rx_job;
    job_kind_e      kind;
    expected_packet expected;
    token_t         tokens [$];
    int             ready_beats;
    int             count;
    int             offset;
    bit             lock;
    int             gate;
    bit             idle_only;
    int             word;

    function new(job_kind_e kind);
      this.kind = kind;
      word = -1;
      idle_only = 1'b0;
      expected = null;
      ready_beats = 0;
      count = 0;
      offset = -1;
      lock = 1'b0;
      gate = -1;
    endfunction
  endclass

  // How a received packet differs from its expected packet
  class packet_options;
    int deliver;
    int mismatch [$];
    int fill_percent;
    int control_percent;
    bit damage_start;

    function new();
      deliver = -1;
      fill_percent = 0;
      control_percent = 0;
      damage_start = 1'b0;
    endfunction
  endclass

  typedef class scoreboard;

  // Receive side of one port: builds the word stream, skews the lanes and
  // feeds the model
  class rx_driver;
    int               port;
    port_model        model;
    rx_job            jobs [$];
    token_t           tokens [$];
    int               skew [4];
    int               next_index;
    longint           expanded_bytes;
    bit [127:0]       ring_data [64];
    bit [15:0]        ring_flags [64];
    bit               ring_column [64];
    bit               ring_restart [64];
    realtime          present [4096];
    realtime          bound [4096];
    int               present_index [4096];
    int               column_interval;
    int               words_since_column;
    bit               column_requested;
    int               cut_tail;
    int               columns_sent;
    realtime          ready_margin;
    realtime          period;
    int               planned_tokens;
    bit               reset_level;
    int               lock_index;
    bit [127:0]       lane_data;
    bit [15:0]        lane_flags;
    realtime          last_drive_time;
    int               last_drive_index;

    function new(int port, port_model model);
      this.port = port;
      this.model = model;
      foreach (skew[lane]) skew[lane] = 0;
      foreach (present_index[i]) present_index[i] = -1;
      foreach (ring_column[i]) ring_column[i] = 1'b0;
      foreach (ring_restart[i]) ring_restart[i] = 1'b1;
      next_index = 0;
      expanded_bytes = 0;
      column_interval = 0;
      words_since_column = 0;
      column_requested = 1'b0;
      cut_tail = 0;
      columns_sent = 0;
      ready_margin = 16.0;
      period = 1.0;
      planned_tokens = 0;
      reset_level = 1'b0;
      lock_index = -1;
      lane_data = '0;
      lane_flags = '1;
      last_drive_time = 0.0;
      last_drive_index = -1;
    endfunction

    // The edge at which the latest lane will hold a later word, for a
    // receive clock that keeps its period
    function realtime predicted_present(int index);
      return last_drive_time + (index + max_skew() - last_drive_index) * period + 0.75 * period;
    endfunction

    function int max_skew();
      int most;
      most = 0;
      foreach (skew[lane]) if (skew[lane] > most) most = skew[lane];
      return most;
    endfunction

    function bit busy();
      return jobs.size() > 0 || planned_tokens > 0 || cut_tail > 0;
    endfunction

    function token_t fill_token(bit [7:0] code);
      token_t token;
      token.value = code;
      token.flag = 1'b1;
      token.pattern_tail = 1'b0;
      token.filler = 1'b0;
      return token;
    endfunction

    function void push_token(token_t token);
      tokens.push_back(token);
      expanded_bytes++;
      if (!token.filler) planned_tokens++;
    endfunction

    function void push_idle(int count);
      repeat (count) push_token(fill_token(model.settings.idle_code));
    endfunction

    // Idle sent only because nothing is planned
    function void push_filler(int count);
      token_t token;
      token = fill_token(model.settings.idle_code);
      token.filler = 1'b1;
      repeat (count) push_token(token);
    endfunction

    // A packet starts only when its expected beats were taken in good time
    function bit job_ready(rx_job job);
      expected_packet packet;
      packet = job.expected;
      if (packet == null || job.ready_beats == 0) return 1'b1;
      if (packet.accepted_beats < job.ready_beats) return 1'b0;
      return $realtime >= packet.accept_time[job.ready_beats - 1] + ready_margin * core_period;
    endfunction

    function void expand();
      rx_job job;
      int count;
      int pick;
      if (jobs.size() == 0) begin
        push_filler(16);
        return;
      end
      job = jobs[0];
      case (job.kind)
        JOB_FILL: begin
          count = job.count;
          if (job.offset >= 0) count = 16 + (job.offset - int'(expanded_bytes % 16) + 16) % 16;
          push_idle(1);

          // Mix idle, skip and alignment symbols after the first idle
          for (int i = 1; i < count; i++) begin
            pick = job.idle_only ? 3 : $urandom_range(5);
            case (pick)
              0: push_token(fill_token(model.settings.skip_code));
              1: push_token(fill_token(model.settings.align_code));
              default: push_idle(1);
            endcase
          end
          void'(jobs.pop_front());
        end
        JOB_PACKET: begin
          if (!job_ready(job)) begin
            push_idle(16);
            return;
          end
          foreach (job.tokens[i]) push_token(job.tokens[i]);
          if (job.gate >= 0) gates[job.gate] = 1'b1;
          void'(jobs.pop_front());
        end
        JOB_COLUMN: begin
          column_requested = 1'b1;
          void'(jobs.pop_front());
        end
        JOB_GATE: begin
          if (gates[job.gate]) void'(jobs.pop_front());
          else push_idle(16);
        end
        JOB_MARK: begin
          gates[job.gate] = 1'b1;
          void'(jobs.pop_front());
        end
        JOB_WAIT: begin
          // Idle up to a word boundary, then until the given word
          if (tokens.size() % 16 != 0) begin
            push_idle(16 - tokens.size() % 16);
          end else if (next_index - 1 + tokens.size() / 16 < job.word) begin
            push_idle(16);
          end else begin
            void'(jobs.pop_front());
          end
        end
        default: begin
          foreach (job.tokens[i]) push_token(job.tokens[i]);
          void'(jobs.pop_front());
        end
      endcase
    endfunction

    // A skip column must not split a start pattern from its lookahead bytes
    function bit pattern_split();
      for (int k = 0; k < 3 && k < tokens.size(); k++) begin
        if (tokens[k].pattern_tail) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void make_word(output bit [127:0] data, output bit [15:0] flags,
                            output bit lock, output bit column);
      token_t token;
      lock = 1'b0;
      column = 1'b0;

      // Insert a skip column when one is due, or where the stream places one
      if (tokens.size() == 0 && jobs.size() > 0 && jobs[0].kind == JOB_SKIP) begin
        void'(jobs.pop_front());
        column_requested = 1'b1;
      end
      if ((column_requested || (column_interval > 0 && words_since_column >= column_interval)) &&
          !pattern_split()) begin
        for (int k = 0; k < 16; k++) data[8*k +: 8] = model.settings.skip_code;
        flags = '1;
        column = 1'b1;
        column_requested = 1'b0;
        words_since_column = 0;
        return;
      end
      words_since_column++;

      // Send an alignment word at a word boundary
      if (tokens.size() == 0 && jobs.size() > 0 && jobs[0].kind == JOB_ALIGN) begin
        for (int k = 0; k < 16; k++) data[8*k +: 8] = model.settings.align_code;
        flags = '1;
        lock = jobs[0].lock;
        void'(jobs.pop_front());
        return;
      end

      while (tokens.size() < 16) begin
        if (jobs.size() > 0 && (jobs[0].kind == JOB_ALIGN || jobs[0].kind == JOB_SKIP)) begin
          push_idle(16 - tokens.size());
        end else begin
          expand();
        end
      end
      for (int k = 0; k < 16; k++) begin
        token = tokens.pop_front();
        if (!token.filler) planned_tokens--;
        data[8*k +: 8] = token.value;
        flags[k] = token.flag;
      end
    endfunction

    function void drive_word();
      bit [127:0] data;
      bit [15:0]  flags;
      bit         lock;
      bit         column;
      int         index;
      int         source;
      int         byte_number;
      int         latest;

      index = next_index;
      next_index++;
      last_drive_time = $realtime;
      last_drive_index = index;
      make_word(data, flags, lock, column);
      ring_data[index % 64] = data;
      ring_flags[index % 64] = flags;
      ring_column[index % 64] = column;
      ring_restart[index % 64] = lock || !model.locked;
      if (lock) lock_index = index;
      model.push_word(data, flags, index, lock);
      if (column) columns_sent++;

      // End the tail of a cut packet
      if (cut_tail > 0) begin
        cut_tail--;
        if (cut_tail == 0) begin
          expanded_bytes -= tokens.size();
          tokens.delete();
          jobs.delete();
          planned_tokens = 0;
        end
      end

      // Stripe stream byte 4j+l onto lane l, delayed by the lane's skew
      for (int lane = 0; lane < 4; lane++) begin
        source = index - skew[lane];
        for (int j = 0; j < 4; j++) begin
          byte_number = 4 * j + lane;
          if (source >= 0) begin
            lane_data[32*lane + 8*j +: 8] = ring_data[source % 64][8*byte_number +: 8];
            lane_flags[4*lane + j] = ring_flags[source % 64][byte_number];
          end else begin
            lane_data[32*lane + 8*j +: 8] = model.settings.idle_code;
            lane_flags[4*lane + j] = 1'b1;
          end
        end
      end

      latest = index - max_skew();
      if (latest >= 0) record_presence(latest, $realtime + 0.75 * period);
    endfunction

    // The latest lane's word is captured at the next edge. Its flag bound
    // follows from a read 5 cycles after that edge at the latest, one word
    // per cycle, plus 9 cycles to the flag.
    function void record_presence(int index, realtime edge_time);
      realtime limit;
      realtime chained;
      int slot;
      bit near_column;
      slot = index % 4096;
      present[slot] = edge_time;
      present_index[slot] = index;
      near_column = 1'b0;
      for (int back = 0; back <= 8 && back <= index; back++) begin
        if (ring_column[(index - back) % 64]) near_column = 1'b1;
      end
      limit = edge_time + 15.0 * core_period + (near_column ? core_period : 0.0);
      if (index > 0 && present_index[(index - 1) % 4096] == index - 1 && !ring_restart[index % 64]) begin
        chained = bound[(index - 1) % 4096] + core_period;
        if (model.hold_word.exists(index - 1)) chained += core_period;
        if (chained > limit) limit = chained;
      end
      bound[slot] = limit;
    endfunction

    // Stream words sent in the last 64 cycles are kept
    function bit holds_word(int index, bit [127:0] data, bit [15:0] flags);
      if (index < 0 || index >= next_index || next_index - index > 64) return 1'b0;
      return ring_data[index % 64] == data && ring_flags[index % 64] == flags;
    endfunction

    function bit timing(int index, output realtime edge_time, output realtime limit);
      if (index < 0 || present_index[index % 4096] != index) return 1'b0;
      edge_time = present[index % 4096];
      limit = bound[index % 4096];
      return 1'b1;
    endfunction

    // A reset or disable ends the packet in progress within the words around now
    function packet_result cut(int tail_words);
      packet_result result;
      result = model.cut(next_index - 25, next_index - 1 + tail_words, $realtime);
      cut_tail = tail_words;
      return result;
    endfunction

    // Drop the stream's plan after a core reset
    function void stop(int tail_words);
      cut_tail = tail_words;
    endfunction
  endclass

  // One entry of an expected-packet stream: a beat, or a wait for results
  class axis_item;
    expected_packet packet;
    int             beat;
    int             wait_results;
    int             wait_cycles;

    function new(expected_packet packet, int beat);
      this.packet = packet;
      this.beat = beat;
      wait_results = 0;
      wait_cycles = 0;
    endfunction
  endclass

  // AXI4-Stream master of one port's expected packets
  class axis_driver;
    int                 port;
    port_model          model;
    scoreboard          board;
    axis_item           items [$];
    axis_item           current;
    bit                 offering;
    int                 valid_percent;
    int                 accepted;
    int                 pushed_beats;
    bit                 valid;
    bit [127:0]         data;
    bit [20:0]          user;
    bit                 last;

    function new(int port, port_model model);
      this.port = port;
      this.model = model;
      offering = 1'b0;
      valid_percent = 100;
      accepted = 0;
      pushed_beats = 0;
      current = null;
      valid = 1'b0;
      data = '0;
      user = '0;
      last = 1'b0;
    endfunction

    function void push_packet(expected_packet packet);
      push_beats(packet, 0, packet.beats() - 1);
    endfunction

    // Hold the following beats until the port has flagged this many results
    function void push_barrier(int results, int cycles);
      axis_item item;
      item = new(null, 0);
      item.wait_results = results;
      item.wait_cycles = cycles;
      items.push_back(item);
    endfunction

    function void push_beats(expected_packet packet, int first, int last);
      axis_item item;
      for (int beat = first; beat <= last; beat++) begin
        item = new(packet, beat);
        items.push_back(item);
        pushed_beats++;
      end
    endfunction

    function bit busy();
      return offering || items.size() > 0;
    endfunction

    function void drive();
      if (offering) return;
      while (items.size() > 0 && items[0].packet == null) begin
        if (board_flagged() < items[0].wait_results) break;
        if (items[0].wait_cycles > 0) begin
          items[0].wait_cycles--;
          break;
        end
        void'(items.pop_front());
      end
      if (items.size() > 0 && items[0].packet != null && $urandom_range(99) < valid_percent) begin
        current = items.pop_front();
        data = current.packet.beat_data(current.beat);
        user = current.packet.beat_user(current.beat);
        last = current.packet.beat_last(current.beat);
        valid = 1'b1;
        offering = 1'b1;
      end else begin
        valid = 1'b0;
        data = {$urandom, $urandom, $urandom, $urandom};
        user = 21'($urandom);
        last = 1'($urandom);
      end
    endfunction

    function void sample();
      if (!offering || !pins.tready[port]) return;
      accepted++;
      current.packet.accept_time[current.beat] = $realtime + 0.25 * core_period;
      current.packet.accepted_beats = current.beat + 1;
      if (current.beat == 0 && !current.packet.queued) model.push_expected(current.packet);
      offering = 1'b0;
    endfunction

    extern function int board_flagged();
  endclass

  // AXI4-Lite master with the slave's response timing checked
  class axil_master;
    bit                 write_busy;
    bit                 read_busy;
    longint             cycle;
    int                 timeout;
    bit                 check_ready_pair;
    realtime            write_handshake;
    realtime            read_handshake;
    bit [12:0]          aw_addr;
    bit                 aw_valid;
    bit [31:0]          w_data;
    bit [3:0]           w_strb;
    bit                 w_valid;
    bit                 b_ready;
    bit [12:0]          ar_addr;
    bit                 ar_valid;
    bit                 r_ready;

    function new();
      aw_addr = '0;
      aw_valid = 1'b0;
      w_data = '0;
      w_strb = '0;
      w_valid = 1'b0;
      b_ready = 1'b1;
      ar_addr = '0;
      ar_valid = 1'b0;
      r_ready = 1'b1;
      write_busy = 1'b0;
      read_busy = 1'b0;
      cycle = 0;
      timeout = 800;
      check_ready_pair = 1'b0;
      write_handshake = 0.0;
      read_handshake = 0.0;
    endfunction

    function void check_sample();
      if (check_ready_pair && pins.awready != pins.wready) begin
        bench_error($sformatf("awready %b and wready %b differ", pins.awready, pins.wready));
      end
    endfunction

    // Drive point of the next cfg_clk cycle
    task drive_point();
      do next_drive(); while (!cfg_cycle_start);
    endtask

    // Sample point just before the next cfg_clk edge, where the pins hold
    // what that edge sees
    task sample_point();
      do next_sample(); while (cfg_cycle_start);
    endtask

    task automatic write(bit [12:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [1:0] response;
      write_response(address, data, strobe, response);
      if (response != OKAY) bench_error($sformatf("write %h gave bresp %b", address, response));
    endtask

    task automatic write_response(bit [12:0] address, bit [31:0] data, bit [3:0] strobe,
                                  output bit [1:0] response);
      int waited;
      response = 2'b11;
      while (write_busy) next_edge();
      write_busy = 1'b1;
      drive_point();
      aw_addr = address;
      w_data = data;
      w_strb = strobe;
      aw_valid = 1'b1;
      w_valid = 1'b1;

      // Wait for the address and data handshake
      waited = 0;
      forever begin
        sample_point();
        write_handshake = $realtime + 0.25 * core_period;
        if (pins.awready && pins.wready) break;
        if (pins.awready != pins.wready) bench_error("awready and wready not raised together");
        waited++;
        if (waited > timeout) begin
          bench_error($sformatf("write %h not taken in %0d cycles", address, timeout));
          drive_point();
          aw_valid = 1'b0;
          w_valid = 1'b0;
          write_busy = 1'b0;
          return;
        end
        drive_point();
      end
      drive_point();
      aw_valid = 1'b0;
      w_valid = 1'b0;
      aw_addr = 13'($urandom);
      w_data = $urandom;

      // bvalid follows in the next cycle
      sample_point();
      if (!pins.bvalid) bench_error($sformatf("write %h: bvalid not in the cycle after the handshake", address));
      waited = 0;
      while (!(pins.bvalid && pins.bready)) begin
        waited++;
        if (waited > timeout) begin
          bench_error($sformatf("write %h: no response", address));
          write_busy = 1'b0;
          return;
        end
        drive_point();
        sample_point();
      end
      response = pins.bresp;
      write_busy = 1'b0;
    endtask

    task automatic read(bit [12:0] address, output bit [31:0] data);
      bit [1:0] response;
      read_response(address, data, response);
      if (response != OKAY) bench_error($sformatf("read %h gave rresp %b", address, response));
    endtask

    task automatic read_response(bit [12:0] address, output bit [31:0] data, output bit [1:0] response);
      int waited;
      int latency;
      bit log_entry;
      data = '0;
      response = 2'b11;
      log_entry = address >= 13'h1000;
      while (read_busy) next_edge();
      read_busy = 1'b1;
      drive_point();
      ar_addr = address;
      ar_valid = 1'b1;

      // Wait for the address handshake
      waited = 0;
      forever begin
        sample_point();
        read_handshake = $realtime + 0.25 * core_period;
        if (pins.arready) break;
        waited++;
        if (waited > timeout) begin
          bench_error($sformatf("read %h not taken in %0d cycles", address, timeout));
          drive_point();
          ar_valid = 1'b0;
          read_busy = 1'b0;
          return;
        end
        drive_point();
      end
      drive_point();
      ar_valid = 1'b0;
      ar_addr = 13'($urandom);

      // rvalid two cycles after the handshake cycle, four at most for a log entry
      latency = 1;
      sample_point();
      while (!pins.rvalid) begin
        latency++;
        if (latency > timeout) begin
          bench_error($sformatf("read %h: no response", address));
          read_busy = 1'b0;
          return;
        end
        drive_point();
        sample_point();
      end
      if (!log_entry && latency != 2) begin
        bench_error($sformatf("read %h: rvalid %0d cycles after the handshake cycle, not 2", address, latency));
      end
      if (log_entry && (latency < 2 || latency > 4)) begin
        bench_error($sformatf("log read %h: rvalid %0d cycles after the handshake cycle, not 2 to 4",
                              address, latency));
      end
      while (!pins.rready) begin
        drive_point();
        sample_point();
      end
      data = pins.rdata;
      response = pins.rresp;
      read_busy = 1'b0;
    endtask
  endclass

  // Elastic-buffer reads as the RTL probes see them, placed in the stream
  // and held against the flags. The probes bind into the RTL hierarchy, so a
  // netlist run has none and this check then only says so.
  class eb_read_log;
    rx_driver       rx [4];
    expected_packet packets [int];
    bit             required;
    int             limit;
    realtime        read_time [4][4096];
    int             read_word [4][4096];
    int             read_holds [4][4096];
    int             holds [4];
    int             next_word [4];
    bit             relock [4];
    int             reads [4];
    int             unplaced [4];
    int             timed [4];
    int             untimed [4];
    int             worst [4];
    string          worst_text [4];
    int             worst_last [4];
    string          worst_last_text [4];
    int             spread [32];
    int             last_spread [32];
    int             held_flags;
    int             held_worst;

    function new();
      required = 1'b0;
      limit = 10;
      foreach (read_word[port, slot]) read_word[port][slot] = -1;
      foreach (next_word[port]) begin
        next_word[port] = -1;
        relock[port] = 1'b1;
        holds[port] = 0;
        reads[port] = 0;
        unplaced[port] = 0;
        timed[port] = 0;
        untimed[port] = 0;
        worst[port] = -1;
        worst_text[port] = "none";
        worst_last[port] = -1;
        worst_last_text[port] = "none";
      end
      foreach (spread[cycles]) begin
        spread[cycles] = 0;
        last_spread[cycles] = 0;
      end
      held_flags = 0;
      held_worst = -1;
    endfunction

    // The first word passed after a lock is the alignment word sent last,
    // and each later read takes the next word, or the one after it when a
    // skip column is dropped. A read that does not hold the expected word
    // leaves the port unplaced until it locks again.
    function void sample(int port, realtime edge_time, bit pass, bit drop, bit locked, bit hold,
                         bit [127:0] data, bit [15:0] flags);
      int word;
      if (hold) holds[port]++;
      if (!locked) relock[port] = 1'b1;
      if (!pass) return;
      reads[port]++;
      if (relock[port]) begin
        relock[port] = 1'b0;
        word = rx[port].lock_index;
      end else if (next_word[port] >= 0) begin
        word = next_word[port] + (drop ? 1 : 0);
      end else begin
        unplaced[port]++;
        return;
      end
      if (!rx[port].holds_word(word, data, flags)) begin
        unplaced[port]++;
        next_word[port] = -1;
        return;
      end
      read_time[port][word % 4096] = edge_time;
      read_word[port][word % 4096] = word;
      read_holds[port][word % 4096] = holds[port];
      next_word[port] = word + 1;
    endfunction

    // Word of a passing packet's last byte: the end's word when the packet
    // has bytes in it, else the latest earlier word in which its count grew
    function int last_byte_word(packet_result result);
      port_model model;
      int length;
      int word;
      model = rx[result.port].model;
      word = result.event_word;
      if (!packets.exists(result.serial)) return -1;
      length = packets[result.serial].length;
      if (model.word_start_byte[word % HISTORY] != length) return word;
      for (int back = word - 1; back >= 0 && back > word - HISTORY / 2; back--) begin
        if (model.word_start_byte[back % HISTORY] < length) return back;
      end
      return -1;
    endfunction

    function int cycles_since(int port, int word, realtime edge_time);
      if (word < 0 || read_word[port][word % 4096] != word) return -1;
      return int'((edge_time - read_time[port][word % 4096]) / core_period);
    endfunction

    // Time one flag from the read of the word that decides it
    function void check(packet_result result, realtime edge_time, realtime present);
      int port;
      int word;
      int cycles;
      int last_word;
      int last_cycles;
      if (!probes_bound) return;
      port = result.port;
      word = result.event_word;
      if (word < 0) begin
        untimed[port]++;
        return;
      end
      cycles = cycles_since(port, word, edge_time);
      if (cycles < 0) begin
        bench_error($sformatf("%s: no EB read of word %0d seen before its flag", result.describe(), word));
        return;
      end
      timed[port]++;
      spread[cycles > 31 ? 31 : cycles]++;
      if (holds[port] != read_holds[port][word % 4096]) begin
        held_flags++;
        if (cycles > held_worst) held_worst = cycles;
      end
      if (cycles > limit) begin
        bench_error($sformatf("%s: flag %0d cycles after the EB read of word %0d, bound %0d",
                              result.describe(), cycles, word, limit));
      end
      if (cycles < 7) begin
        bench_error($sformatf("%s: flag only %0d cycles after the EB read of word %0d",
                              result.describe(), cycles, word));
      end
      if (cycles > worst[port]) begin
        worst[port] = cycles;
        worst_text[port] = $sformatf("%s, word %0d read at %0.1f ns, flag %0d cycles later with %0d hold cycles between, %0.1f after the pins",
                                     result.describe(), word, read_time[port][word % 4096], cycles,
                                     holds[port] - read_holds[port][word % 4096], (edge_time - present) / core_period);
      end

      // A pass is known only at its end, so also time it from its last byte
      if (result.pass) begin
        last_word = last_byte_word(result);
        last_cycles = cycles_since(port, last_word, edge_time);
        if (last_cycles < 0) begin
          bench_error($sformatf("%s: no EB read seen of word %0d, which holds the last byte before word %0d",
                                result.describe(), last_word, word));
          return;
        end
        last_spread[last_cycles > 31 ? 31 : last_cycles]++;
        if (last_cycles > worst_last[port]) begin
          worst_last[port] = last_cycles;
          worst_last_text[port] = $sformatf("%s, last byte in word %0d, end in word %0d, flag %0d cycles after the last byte's read",
                                            result.describe(), last_word, word, last_cycles);
        end
      end
    endfunction

    function string spread_text(int counts [32]);
      string text;
      text = "";
      foreach (counts[cycles]) begin
        if (counts[cycles] > 0) text = {text, $sformatf(" %0d:%0d", cycles, counts[cycles])};
      end
      return (text == "") ? " none" : text;
    endfunction

    function void report();
      int most;
      int most_last;
      if (!probes_bound) begin
        if (required) bench_error("flag latency: no RTL probe is bound, so no flag can be timed from its EB read");
        else note("flag latency from the EB read: not checked, since this build has no RTL probes (they bind into the RTL hierarchy, which a netlist lacks, and only tb/run_bench.sh loads them)");
        return;
      end
      most = -1;
      most_last = -1;
      for (int port = 0; port < 4; port++) begin
        note($sformatf("flag latency: port %0d, %0d flags timed from the EB read, %0d ended by a reset or disable, %0d reads, %0d unplaced",
                       port, timed[port], untimed[port], reads[port], unplaced[port]));
        note($sformatf("flag latency: port %0d worst %0d cycles, %s", port, worst[port], worst_text[port]));
        note($sformatf("flag latency: port %0d pass from its last byte worst %0d cycles, %s",
                       port, worst_last[port], worst_last_text[port]));
        if (worst[port] > most) most = worst[port];
        if (worst_last[port] > most_last) most_last = worst_last[port];
      end
      note($sformatf("flag latency: cycles from the deciding EB read, cycles:flags%s", spread_text(spread)));
      note($sformatf("flag latency: pass flags from the last byte's EB read, cycles:flags%s", spread_text(last_spread)));
      note($sformatf("flag latency: %0d flags had E1 hold cycles after their read, worst %0d cycles", held_flags, held_worst));
      $display("FIGURE flag_latency_cycles %0d", most);
      $display("FIGURE pass_latency_last_byte_cycles %0d", most_last);
    endfunction
  endclass

  // The probes report through this handle
  eb_read_log read_log = null;

  // Flag checker: every pulse against the model's next result, within its bound
  class scoreboard;
    port_model          models [4];
    rx_driver           rx [4];
    eb_read_log         reads;
    int                 flagged [4];
    bit                 enabled;
    int                 pass_words [4][$];
    realtime            pass_times [4][$];
    int                 latest_margin [4];
    string              tightest [4];

    function new();
      enabled = 1'b0;
      foreach (flagged[port]) begin
        flagged[port] = 0;
        latest_margin[port] = 100;
        tightest[port] = "none";
      end
    endfunction

    function void check_cycle(realtime edge_time);
      packet_result first;
      packet_result second;
      bit pass;
      bit fail;
      for (int port = 0; port < 4; port++) begin
        pass = pins.flag_pass[port];
        fail = pins.flag_fail[port];
        if (pass && fail) begin
          first = take(port, "flag_pass and flag_fail");
          second = take(port, "flag_pass and flag_fail");
          if (first != null && second != null) begin
            if (first.pass == second.pass) begin
              bench_error($sformatf("port %0d: pass and fail in one cycle, expected %s and %s",
                                    port, first.describe(), second.describe()));
            end
            check_timing(first, edge_time);
            check_timing(second, edge_time);
          end
        end else if (pass || fail) begin
          first = take(port, pass ? "flag_pass" : "flag_fail");
          if (first != null) begin
            resolve(first, pass);
            if (first.pass != pass) begin
              bench_error($sformatf("port %0d: %s, expected %s", port,
                                    pass ? "flag_pass" : "flag_fail", first.describe()));
            end
            check_timing(first, edge_time);
            if (first.pass && first.event_word >= 0) begin
              pass_words[port].push_back(first.event_word);
              pass_times[port].push_back(edge_time);
            end
          end
        end
        check_missing(port, edge_time);
      end
    endfunction

    // Settle an open start and the start after it from the flags seen
    function void resolve(packet_result result, bit pass);
      port_model model;
      packet_result partner;
      int place;
      model = models[result.port];
      partner = result.partner;

      // The open start did not compare its packet: unexpected, or late at
      // a beat, which the start after it tells apart
      if (result.open_kind == 1 && result.pass && !pass) begin
        result.pass = 1'b0;
        result.reason = UNEXPECTED;
        result.reason_open = 1'b1;
        result.beat_low = 0;
        result.beat_high = 0;
        result.event_word = result.start_word;
        model.pass_count--;
        model.fail_count++;
        place = -1;
        foreach (model.records[i]) if (partner != null && model.records[i] == partner) place = i;
        if (place >= 0) model.records.insert(place, result);
        else model.records.push_back(result);
        if (partner != null) partner.open_kind = 3;
        note($sformatf("port %0d packet %0d: open start failed", result.port, result.number));
      end

      // The next start took the packet that the open start left
      if (result.open_kind == 3 && pass && !result.pass) begin
        result.pass = 1'b1;
        result.reason = MISMATCH;
        result.event_word = result.end_word;
        model.fail_count--;
        model.pass_count++;
        place = -1;
        foreach (model.records[i]) if (model.records[i] == result) place = i;
        if (place >= 0) model.records.delete(place);
        if (partner != null) begin
          partner.reason_open = 1'b0;
          result.serial = partner.serial;
        end
        note($sformatf("port %0d packet %0d: took the packet that the open start left", result.port, result.number));
      end else if (result.open_kind == 3 && !pass && partner != null) begin
        partner.reason_open = 1'b0;
        partner.reason = LATE;
        partner.beat_low = 0;
        partner.beat_high = partner.beat_count - 1;
      end
    endfunction

    function packet_result take(int port, string seen);
      if (models[port].results.size() == 0) begin
        bench_error($sformatf("port %0d: %s with no packet result due", port, seen));
        return null;
      end
      flagged[port]++;
      return models[port].results.pop_front();
    endfunction

    function void check_timing(packet_result result, realtime edge_time);
      realtime present;
      realtime limit;
      if (result.event_word < 0) begin
        if (edge_time > result.cut_time + 60.0 * core_period) begin
          bench_error($sformatf("%s: flag %0.1f ns after the reset or disable", result.describe(),
                                edge_time - result.cut_time));
        end
        reads.check(result, edge_time, 0.0);
        return;
      end
      if (!rx[result.port].timing(result.event_word, present, limit)) begin
        bench_error($sformatf("%s: flag before its word %0d reached the pins", result.describe(),
                              result.event_word));
        return;
      end
      if (edge_time > limit + 0.001) begin
        bench_error($sformatf("%s: flag %0.1f cycles after word %0d at the pins, bound %0.1f",
                              result.describe(), (edge_time - present) / core_period,
                              result.event_word, (limit - present) / core_period));
      end
      reads.check(result, edge_time, present);
      if (edge_time < present + 9.0 * core_period - 0.001) begin
        bench_error($sformatf("%s: flag only %0.1f cycles after word %0d at the pins",
                              result.describe(), (edge_time - present) / core_period, result.event_word));
      end
      if (int'((limit - edge_time) / core_period) < latest_margin[result.port]) begin
        latest_margin[result.port] = int'((limit - edge_time) / core_period);
        tightest[result.port] = $sformatf("%s, word %0d, flag %0.1f cycles after the pins",
                                          result.describe(), result.event_word, (edge_time - present) / core_period);
      end
    endfunction

    // A result whose bound has passed without a flag is reported once
    function void check_missing(int port, realtime now);
      packet_result result;
      realtime present;
      realtime limit;
      if (models[port].results.size() == 0) return;
      result = models[port].results[0];
      if (result.event_word < 0) begin
        limit = result.cut_time + 60.0 * core_period;
      end else if (result.open_kind == 3 && result.end_word < 0) begin
        return;
      end else if (!rx[port].timing(result.open_kind == 3 ? result.end_word : result.event_word,
                                    present, limit)) begin
        return;
      end
      if (now > limit + 0.5 * core_period) begin
        bench_error($sformatf("no flag for %s by its bound", result.describe()));
        void'(models[port].results.pop_front());
        flagged[port]++;
      end
    endfunction

    function bit idle();
      foreach (models[port]) if (models[port].results.size() > 0) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  function int axis_driver::board_flagged();
    return board.flagged[port];
  endfunction

  // Edges after a reset pin rises until its logic leaves reset: the second
  // cfg_clk edge, and the fifth core_clk edge at the end of the core tree
  localparam int CFG_RELEASE_EDGES = 2;
  localparam int CORE_RELEASE_EDGES = 5;

  // The AXI4-Lite readies may still rise at the first two cfg_clk edges
  // after core_rst_n falls
  localparam int AXIL_CORE_FALL_EDGES = 3;

  // Ready and valid outputs around each reset, counted from the pins as they
  // stand at each core_clk edge, so that a pin moved off the usual drive
  // point is counted at the right edge
  class reset_monitor;
    int                 core_edges;
    int                 core_low_edges;
    int                 core_fall_cfg_edges;
    int                 cfg_edges;
    bit                 core_pin;
    bit                 enabled;

    function new();
      core_edges = 0;
      core_low_edges = 0;
      core_fall_cfg_edges = 1000;
      cfg_edges = 0;
      core_pin = 1'b0;
      enabled = 1'b0;
    endfunction

    // Count edges since each pin rose, and cfg_clk edges since core_rst_n fell
    function void count_edge(bit core_pin_now, bit cfg_pin_now, bit cfg_edge);
      if (core_pin_now) begin
        if (!core_pin && enabled) note($sformatf("core_rst_n high after %0d edges low", core_low_edges));
        core_edges++;
        core_low_edges = 0;
      end else begin
        if (core_pin) core_fall_cfg_edges = 0;
        core_edges = 0;
        core_low_edges++;
      end
      core_pin = core_pin_now;
      if (cfg_edge && core_fall_cfg_edges < 1000) core_fall_cfg_edges++;
      if (cfg_edge) cfg_edges = cfg_pin_now ? cfg_edges + 1 : 0;
    endfunction

    function void check();
      bit core_held;
      bit axil_core_held;
      bit cfg_held;
      core_held = !pins.core_rst_n || core_edges < CORE_RELEASE_EDGES;
      axil_core_held = core_fall_cfg_edges >= AXIL_CORE_FALL_EDGES && (!core_pin || core_edges < CORE_RELEASE_EDGES);
      cfg_held = !pins.cfg_rst_n || cfg_edges < CFG_RELEASE_EDGES;
      for (int port = 0; port < 4; port++) begin
        if (core_held && pins.tready[port]) begin
          bench_error($sformatf("axis%0d_tready high with core_rst_n %b, %0d edges after release",
                                port, pins.core_rst_n, core_edges));
        end
      end
      if (axil_core_held && (pins.awready || pins.wready || pins.arready)) begin
        bench_error($sformatf("AXI4-Lite ready high %0d cfg_clk edges after core_rst_n fell (core_rst_n %b, %0d edges after release)",
                              core_fall_cfg_edges, pins.core_rst_n, core_edges));
      end
      if (cfg_held && (pins.awready || pins.wready || pins.arready)) begin
        bench_error($sformatf("AXI4-Lite ready high in register reset (cfg_rst_n %b, %0d cfg_clk edges after release)",
                              pins.cfg_rst_n, cfg_edges));
      end
      if (cfg_held && (pins.bvalid || pins.rvalid)) begin
        bench_error($sformatf("bvalid %b or rvalid %b high in register reset (cfg_rst_n %b, %0d cfg_clk edges after release)",
                              pins.bvalid, pins.rvalid, pins.cfg_rst_n, cfg_edges));
      end
      if (core_low_edges >= 3 && (pins.flag_pass != 0 || pins.flag_fail != 0)) begin
        bench_error("flag pulse with core_rst_n low");
      end
    endfunction
  endclass

  // Every AXI4-Lite handshake at the pins against its one response. The
  // pins are taken in the core_clk cycle before each cfg_clk edge, where
  // they hold what that edge sees. A cfg_rst_n reset loses the response in
  // progress.
  class response_monitor;
    bit                 enabled;
    bit                 write_open;
    int                 write_age;
    bit                 write_answered;
    bit                 read_open;
    int                 read_age;
    bit                 read_answered;
    bit                 read_is_log;
    int                 writes;
    int                 reads;

    function new();
      enabled = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      writes = 0;
      reads = 0;
    endfunction

    function void check();
      bit write_taken;
      bit read_taken;
      if (cfg_cycle_start) return;
      if (!pins.cfg_rst_n) begin
        write_open = 1'b0;
        read_open = 1'b0;
        return;
      end
      write_taken = pins.awvalid && pins.awready && pins.wvalid && pins.wready;
      read_taken = pins.arvalid && pins.arready;

      // bvalid in the cfg_clk cycle after the handshake, held until bready
      if (write_open) write_age++;
      if (pins.bvalid && !write_open) begin
        bench_error("bvalid with no write taken and unanswered");
      end else if (pins.bvalid && !write_answered && write_age != 1) begin
        bench_error($sformatf("bvalid %0d cfg_clk cycles after the write handshake, not 1", write_age));
      end
      if (write_open && !pins.bvalid && !write_answered && write_age == 1) begin
        bench_error("no bvalid in the cfg_clk cycle after the write handshake");
      end
      if (pins.bvalid) write_answered = 1'b1;
      if (pins.bvalid && pins.bready) write_open = 1'b0;

      // rvalid two cfg_clk cycles after the handshake, two to four for a log entry
      if (read_open) read_age++;
      if (pins.rvalid && !read_open) begin
        bench_error("rvalid with no read taken and unanswered");
      end else if (pins.rvalid && !read_answered && (read_is_log ? (read_age < 2 || read_age > 4) : read_age != 2)) begin
        bench_error($sformatf("rvalid %0d cfg_clk cycles after the read handshake of %s", read_age,
                              read_is_log ? "a log entry, not 2 to 4" : "a register, not 2"));
      end
      if (read_open && !pins.rvalid && !read_answered && read_age == (read_is_log ? 4 : 2)) begin
        bench_error($sformatf("no rvalid %0d cfg_clk cycles after the read handshake", read_age));
      end
      if (pins.rvalid) read_answered = 1'b1;
      if (pins.rvalid && pins.rready) read_open = 1'b0;

      // One access of each kind at a time
      if (write_taken) begin
        if (write_open) bench_error("write taken while the previous one is still unanswered");
        write_open = 1'b1;
        write_age = 0;
        write_answered = 1'b0;
        writes++;
      end
      if (read_taken) begin
        if (read_open) bench_error("read taken while the previous one is still unanswered");
        read_open = 1'b1;
        read_age = 0;
        read_answered = 1'b0;
        read_is_log = pins.araddr >= 13'h1000;
        reads++;
      end
    endfunction
  endclass

  // Everything a test drives and checks
  class bench_env;
    port_model          models [4];
    rx_driver           rx [4];
    axis_driver         axis [4];
    axil_master         axil;
    scoreboard          board;
    eb_read_log         reads;
    reset_monitor       resets;
    response_monitor    responses;
    int                 serial;
    bit [31:0]          interim_value [int];
    bit                 core_reset_level;
    bit                 cfg_reset_level;

    function new();
      board = new();
      axil = new();
      resets = new();
      responses = new();
      reads = new();
      read_log = reads;
      board.reads = reads;
      for (int port = 0; port < 4; port++) begin
        models[port] = new(port);
        rx[port] = new(port, models[port]);
        axis[port] = new(port, models[port]);
        axis[port].board = board;
        board.models[port] = models[port];
        board.rx[port] = rx[port];
        reads.rx[port] = rx[port];
      end
      serial = 0;
      core_reset_level = 1'b0;
      cfg_reset_level = 1'b0;
    endfunction

    // Called by the top at each core_clk edge with the reset pins as they
    // stand there, before the bench's processes run
    function void at_core_edge(bit core_pin, bit cfg_pin);
      resets.count_edge(core_pin, cfg_pin, cfg_cycle_start);
      if (cfg_cycle_start) axil.cycle++;
    endfunction

    // Called by the top at each sample point with the pins just sampled
    function void at_sample(realtime edge_time);
      if (board.enabled) board.check_cycle(edge_time);
      if (resets.enabled) resets.check();
      if (responses.enabled) responses.check();
      axil.check_sample();
      for (int port = 0; port < 4; port++) axis[port].sample();
    endfunction

    // Wait for this many core_clk edges
    task cycles(int count);
      repeat (count) next_edge();
    endtask

    // The next cfg_clk rising edge
    task cfg_edge();
      do next_edge(); while (!cfg_cycle_start);
    endtask

    // The next drive point of a core_clk cycle
    task core_drive_point();
      next_drive();
    endtask

    // Forget the state of the run before, with every result flagged, for
    // another run in the same simulation
    task restart();
      note("restart: every reset pin low, models, drivers and settings back to their start");
      core_reset_level = 1'b0;
      cfg_reset_level = 1'b0;
      for (int port = 0; port < 4; port++) begin
        rx[port].reset_level = 1'b0;
        rx[port].jobs.delete();
        rx[port].planned_tokens = 0;
        rx[port].cut_tail = 0;
        rx[port].column_interval = 0;
        rx[port].column_requested = 1'b0;
        foreach (rx[port].skew[lane]) rx[port].skew[lane] = 0;
        rx[port].period = core_period * 0.9997;
        axis[port].items.delete();
        axis[port].valid_percent = 100;
        models[port].reset();
        models[port].settings.set_defaults();
      end
      cycles(12);
    endtask

    // Hold every reset, then release them together
    task reset_all();
      core_reset_level = 1'b0;
      cfg_reset_level = 1'b0;
      for (int port = 0; port < 4; port++) rx[port].reset_level = 1'b0;
      cycles(12);
      board.enabled = 1'b1;
      resets.enabled = 1'b1;
      responses.enabled = 1'b1;
      core_drive_point();
      core_reset_level = 1'b1;
      cfg_reset_level = 1'b1;
      for (int port = 0; port < 4; port++) rx[port].reset_level = 1'b1;
      cycles(12);
      axil.check_ready_pair = 1'b1;
    endtask

    // Set the receive clocks from their offsets in ppm of core_clk
    function void set_ppm(int port, real ppm);
      rx[port].period = core_period / (1.0 + ppm * 1.0e-6);
    endfunction

    // Start patterns used throughout, each with byte 0 a flagged control symbol
    function void pick_pattern(int port, int slot, int choice);
      port_settings settings;
      settings = models[port].settings;
      case (choice % 3)
        0: begin
          settings.sop_value[slot] = 32'hD555_55FB;
          settings.sop_mask[slot] = 32'hFFFF_FFFF;
          settings.sop_flags[slot] = 4'b0001;
          settings.sop_flag_mask[slot] = 4'b1111;
        end
        1: begin
          settings.sop_value[slot] = 32'h0000_AA5C;
          settings.sop_mask[slot] = 32'h0000_FFFF;
          settings.sop_flags[slot] = 4'b0001;
          settings.sop_flag_mask[slot] = 4'b0011;
        end
        default: begin
          settings.sop_value[slot] = 32'h00A0_00FD;
          settings.sop_mask[slot] = 32'h00F0_00FF;
          settings.sop_flags[slot] = 4'b0001;
          settings.sop_flag_mask[slot] = 4'b0101;
        end
      endcase
    endfunction

    function void disable_pattern(int port, int slot);
      models[port].settings.sop_value[slot] = $urandom;
      models[port].settings.sop_mask[slot] = '0;
      models[port].settings.sop_flags[slot] = 4'($urandom);
      models[port].settings.sop_flag_mask[slot] = '0;
    endfunction

    // Write the model's settings of a port into its registers
    task configure(int port);
      port_settings settings;
      settings = models[port].settings;
      axil.write(port_address(port, CODES), settings.codes_register());
      axil.write(port_address(port, SOP0_VALUE), settings.sop_value[0]);
      axil.write(port_address(port, SOP0_MASK), settings.sop_mask[0]);
      axil.write(port_address(port, SOP0_CTRL), settings.sop_ctrl_register(0));
      axil.write(port_address(port, SOP1_VALUE), settings.sop_value[1]);
      axil.write(port_address(port, SOP1_MASK), settings.sop_mask[1]);
      axil.write(port_address(port, SOP1_CTRL), settings.sop_ctrl_register(1));
      axil.write(port_address(port, LOST_RUN), {24'h0, settings.lost_run});
    endtask

    task enable(int port, bit on);
      axil.write(port_address(port, CTRL), {31'h0, on});
      models[port].settings.enable = on;
    endtask

    // Clear a port's counters, packet number and overflow bits
    task clear_port(int port);
      axil.write(port_address(port, CTRL), {30'h0, 1'b1, models[port].settings.enable});
      models[port].clear_counters();
    endtask

    // Idle, then the alignment word that the port deskews on
    function void lock(int port);
      rx_job job;
      rx[port].jobs.push_back(idle_job(32));
      job = new(JOB_ALIGN);
      job.lock = 1'b1;
      rx[port].jobs.push_back(job);
      rx[port].jobs.push_back(idle_job(16));
    endfunction

    // Bring every port up with its settings and wait for the lock
    task bring_up(bit [3:0] ports);
      for (int port = 0; port < 4; port++) begin
        if (ports[port]) begin
          configure(port);
          enable(port, 1'b1);
        end
      end
      cycles(30);
      for (int port = 0; port < 4; port++) if (ports[port]) lock(port);
      cycles(60);
      for (int port = 0; port < 4; port++) if (ports[port]) check_status(port, 4'h0, 1'b1);
    endtask

    task check_status(int port, bit [3:0] overflow, bit locked);
      bit [31:0] value;
      axil.read(port_address(port, STATUS), value);
      if (value[3:0] != overflow || value[4] != locked || value[5] != 1'b0 || value[31:6] != 0) begin
        bench_error($sformatf("port %0d STATUS %h, expected overflow %b locked %b rx_reset 0",
                              port, value, overflow, locked));
      end
    endtask

    // Safe control symbols for packet data: no fill code, no pattern's byte 0
    function bit [7:0] control_code(int port);
      bit [7:0] choices [4] = '{8'hF7, 8'hFE, 8'hBC, 8'h3C};
      port_settings settings;
      bit [7:0] value;
      settings = models[port].settings;
      for (int attempt = 0; attempt < 16; attempt++) begin
        value = choices[$urandom_range(3)];
        if (!settings.is_fill(value, 1'b1) &&
            value != settings.sop_value[0][7:0] && value != settings.sop_value[1][7:0]) begin
          return value;
        end
      end
      return 8'hF7;
    endfunction

    function expected_packet new_expected(int port, int pattern, int length, int masked_percent);
      expected_packet packet;
      port_settings settings;
      bit [7:0] mask_byte;
      settings = models[port].settings;
      serial++;
      packet = new(serial, length);
      reads.packets[serial] = packet;

      // Bytes 0 to 3 carry the pattern where its mask is set
      for (int k = 0; k < 4 && k < packet.data.size(); k++) begin
        mask_byte = settings.sop_mask[pattern][8*k +: 8];
        packet.data[k] = (packet.data[k] & ~mask_byte) | (settings.sop_value[pattern][8*k +: 8] & mask_byte);
      end
      foreach (packet.compare[i]) begin
        if ($urandom_range(99) < masked_percent) packet.compare[i] = 1'b0;
      end
      return packet;
    endfunction

    // Received bytes of a packet
    function rx_job packet_job(int port, int pattern, expected_packet packet, packet_options options);
      rx_job job;
      port_settings settings;
      token_t token;
      int length;
      bit [7:0] mask_byte;
      settings = models[port].settings;
      job = new(JOB_PACKET);
      job.expected = packet;
      if (packet != null) begin
        job.ready_beats = packet.beats() > 64 ? 64 : packet.beats();
        if (packet.late_beat >= 0) job.ready_beats = packet.late_beat;
        length = packet.length;
      end else begin
        length = 16;
      end
      if (options.deliver >= 0) length = options.deliver;

      for (int i = 0; i < length; i++) begin
        token.pattern_tail = (i >= 1 && i <= 3);
        token.filler = 1'b0;
        token.flag = 1'b0;
        if (packet != null && i < packet.length) begin
          token.value = packet.data[i];
          if (!packet.compare[i]) token.value = token.value ^ 8'($urandom_range(255, 1));
        end else begin
          token.value = 8'($urandom);
        end

        // Keep the pattern's masked bits and flags
        if (i < 4) begin
          mask_byte = settings.sop_mask[pattern][8*i +: 8];
          token.value = (token.value & ~mask_byte) | (settings.sop_value[pattern][8*i +: 8] & mask_byte);
          token.flag = settings.sop_flags[pattern][i] & settings.sop_flag_mask[pattern][i];
        end else if ($urandom_range(99) < options.control_percent) begin
          token.flag = 1'b1;
          token.value = control_code(port);
          if (packet != null && i < packet.length) packet.data[i] = token.value;
        end

        foreach (options.mismatch[m]) begin
          if (options.mismatch[m] == i) token.value = token.value ^ 8'($urandom_range(255, 1));
        end
        if (i == 0 && options.damage_start) token.value = token.value ^ 8'h01;

        // Skip and alignment symbols inside the packet
        if (i >= 4 && $urandom_range(99) < options.fill_percent) begin
          job.tokens.push_back(rx[port].fill_token($urandom_range(1) ? settings.skip_code : settings.align_code));
        end
        job.tokens.push_back(token);
      end
      return job;
    endfunction

    function rx_job fill_job(int count);
      rx_job job;
      job = new(JOB_FILL);
      job.count = count;
      return job;
    endfunction

    function rx_job offset_job(int offset);
      rx_job job;
      job = new(JOB_FILL);
      job.offset = offset;
      return job;
    endfunction

    function rx_job idle_job(int count);
      rx_job job;
      job = new(JOB_FILL);
      job.count = count;
      job.idle_only = 1'b1;
      return job;
    endfunction

    // Bytes sent as they are, such as fill without a leading idle
    function rx_job raw_job(int port, bit [7:0] code, int count);
      rx_job job;
      job = new(JOB_RAW);
      repeat (count) job.tokens.push_back(rx[port].fill_token(code));
      return job;
    endfunction

    // Split a packet's bytes around skip columns that fall inside it
    function void push_split(int port, rx_job job, int at, int columns);
      rx_job rest;
      rx_job column;
      rest = new(JOB_RAW);
      while (job.tokens.size() > at) rest.tokens.push_front(job.tokens.pop_back());
      rx[port].jobs.push_back(job);
      repeat (columns) begin
        column = new(JOB_COLUMN);
        rx[port].jobs.push_back(column);
      end
      rx[port].jobs.push_back(rest);
    endfunction

    // Queue one packet on both sides, followed by the minimum gap
    function void send(int port, int pattern, expected_packet packet, packet_options options, int gap = 16);
      if (packet != null) axis[port].push_packet(packet);
      rx[port].jobs.push_back(packet_job(port, pattern, packet, options));
      if (gap > 0) rx[port].jobs.push_back(fill_job(gap));
    endfunction

    // A random packet, mostly passing
    function void send_random(int port, int min_length, int max_length, int fail_percent, int gap = 16);
      expected_packet packet;
      packet_options options;
      int pattern;
      int length;
      int kind;
      pattern = models[port].settings.pattern_enabled(1) ? $urandom_range(1) : 0;
      length = $urandom_range(max_length, min_length);
      packet = new_expected(port, pattern, length, 10);
      options = new();
      options.control_percent = 2;
      if ($urandom_range(99) < fail_percent) begin
        kind = $urandom_range(2);
        if (kind == 0 && length > 5) options.mismatch.push_back($urandom_range(length - 1, 4));
        if (kind == 1 && length > 5) options.deliver = $urandom_range(length - 1, 4);
        if (kind == 2) options.deliver = length + $urandom_range(20, 1);
      end
      send(port, pattern, packet, options, gap);
    endfunction

    // Wait until every stream is sent and every result flagged
    task drain(int limit);
      int waited;
      bit busy;
      waited = 0;
      forever begin
        busy = !board.idle();
        for (int port = 0; port < 4; port++) begin
          if (rx[port].busy() || axis[port].busy()) busy = 1'b1;
        end
        if (!busy) break;
        waited++;
        if (waited > limit) begin
          for (int port = 0; port < 4; port++) begin
            if (models[port].results.size() > 0) begin
              bench_error($sformatf("drain: %s never flagged", models[port].results[0].describe()));
            end
            if (rx[port].busy()) bench_error($sformatf("drain: port %0d stream still has %0d jobs",
                                                      port, rx[port].jobs.size()));
            if (axis[port].busy()) bench_error($sformatf("drain: port %0d AXI4-Stream still has %0d beats",
                                                        port, axis[port].items.size()));
          end
          return;
        end
        cycles(1);
      end
      cycles(40);
    endtask

    function void check_model_errors();
      for (int port = 0; port < 4; port++) begin
        if (models[port].errors > 0) bench_error(models[port].error_text);
        models[port].errors = 0;
      end
    endfunction

    task check_counters(int port);
      bit [31:0] value;
      axil.read(port_address(port, PASS_COUNT), value);
      if (value != models[port].pass_count) begin
        bench_error($sformatf("port %0d PASS_COUNT %0d, expected %0d", port, value, models[port].pass_count));
      end
      axil.read(port_address(port, FAIL_COUNT), value);
      if (value != models[port].fail_count) begin
        bench_error($sformatf("port %0d FAIL_COUNT %0d, expected %0d", port, value, models[port].fail_count));
      end
      axil.read(port_address(port, SKIP_DROPS), value);
      if (value > rx[port].columns_sent || value[31:16] != 0) begin
        bench_error($sformatf("port %0d SKIP_DROPS %0d with %0d skip columns sent",
                              port, value, rx[port].columns_sent));
      end
    endtask

    // Read a whole log and hold it against both ports' records. Without log
    // reads during the traffic, every record must be kept until the log is
    // full; with them, a record may be dropped, but kept plus dropped must
    // equal the records made.
    task check_log(int log, bit exact);
      bit [31:0] level;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] drops [2];
      bit [63:0] entry;
      int kept [2];
      int cursor [2];
      int port;
      int total;
      bit found;
      packet_result expected;

      axil.read(log == 0 ? LOG0_LEVEL_ADDRESS : LOG1_LEVEL_ADDRESS, level);
      if (level > LOG_ENTRIES || level[31:9] != 0) bench_error($sformatf("LOG%0d_LEVEL %0d", log, level));
      for (int side = 0; side < 2; side++) begin
        axil.read(port_address(2 * log + side, LOG_DROPS), drops[side]);
        kept[side] = 0;
        cursor[side] = 0;
      end

      for (int i = 0; i < int'(level) && i < LOG_ENTRIES; i++) begin
        axil.read(log_address(log, i, 0), low);
        axil.read(log_address(log, i, 1), high);
        entry = {high, low};
        check_interim(log, i, entry);
        port = 2 * log + int'(entry[63]);
        kept[entry[63]]++;

        // Find the record in the port's own order
        found = 1'b0;
        while (!found && cursor[entry[63]] < models[port].records.size()) begin
          expected = models[port].records[cursor[entry[63]]];
          cursor[entry[63]]++;
          found = expected.record_matches(entry[62:0]);
          if (exact && !found) begin
            bench_error($sformatf("log %0d entry %0d: %s, expected %s", log, i, record_text(entry),
                                  expected.describe()));
            found = 1'b1;
          end
        end
        if (!found) begin
          bench_error($sformatf("log %0d entry %0d: %s matches no later record of port %0d",
                                log, i, record_text(entry), port));
        end
      end

      // Entries at and above the level read as 0
      for (int i = int'(level); i < int'(level) + 2 && i < LOG_ENTRIES; i++) begin
        axil.read(log_address(log, i, 0), low);
        axil.read(log_address(log, i, 1), high);
        if ({high, low} != 0) bench_error($sformatf("log %0d entry %0d above the level reads %h", log, i, {high, low}));
      end

      foreach (interim_value[key]) begin
        if (key / 512 == log && interim_value[key] != 0) begin
          bench_error($sformatf("log %0d entry %0d read %h during the traffic, above the final level",
                                log, (key % 512) / 2, interim_value[key]));
        end
      end

      for (int side = 0; side < 2; side++) begin
        port = 2 * log + side;
        total = models[port].records.size();
        if (kept[side] + int'(drops[side]) != total) begin
          bench_error($sformatf("port %0d: %0d records kept and %0d dropped, %0d made",
                                port, kept[side], drops[side], total));
        end
        if (exact && level < LOG_ENTRIES && drops[side] != 0) begin
          bench_error($sformatf("port %0d: LOG_DROPS %0d with the log not full and no log reads",
                                port, drops[side]));
        end
      end
      note($sformatf("log %0d: %0d entries, drops %0d and %0d", log, level, drops[0], drops[1]));
    endtask

    // Reads taken while the log was written give 0 or the entry's final value
    function void check_interim(int log, int entry, bit [63:0] value);
      int key;
      for (int half = 0; half < 2; half++) begin
        key = (log * 256 + entry) * 2 + half;
        if (interim_value.exists(key)) begin
          if (interim_value[key] != 0 && interim_value[key] != value[32*half +: 32]) begin
            bench_error($sformatf("log %0d entry %0d half %0d read %h during the traffic, finally %h",
                                  log, entry, half, interim_value[key], value[32*half +: 32]));
          end
          interim_value.delete(key);
        end
      end
    endfunction

    task log_read_interim(int log, int entry, int half);
      bit [31:0] value;
      int key;
      axil.read(log_address(log, entry, half), value);
      key = (log * 256 + entry) * 2 + half;
      if (!interim_value.exists(key) || interim_value[key] == 0) interim_value[key] = value;
    endtask

    task check_all_logs();
      check_log(0, 1'b1);
      check_log(1, 1'b1);
    endtask

    task finish_checks();
      drain(4000);
      check_model_errors();
      for (int port = 0; port < 4; port++) check_counters(port);
      check_all_logs();
    endtask
  endclass

endpackage
