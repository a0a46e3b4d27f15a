// Benxi-PCU bench runs

`timescale 1ns/1fs

package pcu_test_pkg;

  import pcu_model_pkg::*;
  import pcu_bench_pkg::*;

  // Values of d for which start_late cannot tell without the read cycle E
  // whether a start takes its packet
  localparam int START_OPEN_FIRST = 0;
  localparam int START_OPEN_LAST = 2;

  class bench_tests;
    bench_env  env;
    int        next_gate;
    bit        reported;
    bit        traffic_done;
    bit [31:0] side_data;
    bit [1:0]  side_response;
    int        column_word;

    function new(bench_env env);
      this.env = env;
      next_gate = 1;
      reported = 1'b0;
      traffic_done = 1'b0;
      side_data = '0;
      side_response = '0;
      column_word = 0;
    endfunction

    // Runs named in one plusarg, separated by commas
    function void split_runs(string names, output string parts [$]);
      int first;
      parts.delete();
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          if (i > first) parts.push_back(names.substr(first, i - 1));
          first = i + 1;
        end
      end
    endfunction

    // Watchdog of each run, in core_clk cycles, summed over joined runs
    function int time_limit(string names);
      string parts [$];
      int total;
      split_runs(names, parts);
      total = 0;
      foreach (parts[i]) begin
        case (parts[i])
          "workload": total += 30000;
          "fail_log": total += 30000;
          "start_late": total += 40000;
          "idle_skew": total += 100000;
          default: total += 25000;
        endcase
      end
      return total;
    endfunction

    // Run each named run in turn in one simulation. The sign-off command
    // takes at most twelve runs, so its lists join some of them. Each later
    // run starts from the state after time zero and resets the design itself.
    task run(string names);
      string parts [$];
      split_runs(names, parts);
      foreach (parts[i]) begin
        if (i > 0) env.restart();
        run_one(parts[i]);
      end
    endtask

    task run_one(string name);
      case (name)
        "workload": workload();
        "registers": registers();
        "reset_core": reset_core();
        "reset_cfg": reset_cfg();
        "reset_rx": reset_rx();
        "skew_ppm": skew_ppm();
        "sop_offsets": sop_offsets();
        "packet_ends": packet_ends();
        "queues": queues();
        "fail_log": fail_log();
        "reset_pulse": reset_pulse();
        "sop_fill": sop_fill();
        "sop_layouts": sop_layouts();
        "start_late": start_late();
        "axil_reset": axil_reset();
        "lost_holds": lost_holds();
        "kept_run_holds": kept_run_holds();
        "start_burst": start_burst();
        "lost_start_burst": lost_start_burst();
        "idle_skew": idle_skew();
        default: bench_error($sformatf("unknown run %s", name));
      endcase
    endtask

    function void report();
      if (reported) return;
      reported = 1'b1;
      env.check_model_errors();
      note($sformatf("flag latency: least margin to the bound %0d, %0d, %0d and %0d cycles",
                     env.board.latest_margin[0], env.board.latest_margin[1],
                     env.board.latest_margin[2], env.board.latest_margin[3]));
      for (int port = 0; port < 4; port++) note($sformatf("flag latency: tightest %s", env.board.tightest[port]));
      env.reads.report();
      note($sformatf("AXI4-Lite: %0d writes and %0d reads taken at the pins, each held to its one response",
                     env.responses.writes, env.responses.reads));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    // An access run beside the test's own flow leaves its result here
    task side_read(bit [12:0] address);
      env.axil.read_response(address, side_data, side_response);
    endtask

    function int new_gate();
      next_gate++;
      gates[next_gate] = 1'b0;
      return next_gate;
    endfunction

    task wait_gate(int gate, int limit);
      int waited;
      waited = 0;
      while (!gates[gate]) begin
        env.cycles(1);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("gate %0d not reached in %0d cycles", gate, limit));
          return;
        end
      end
    endtask

    // Lane delays with the given spread between the earliest and latest lane
    function void set_skew(int port, int spread);
      int first;
      int last;
      first = $urandom_range(3);
      last = (first + 1 + $urandom_range(2)) % 4;
      for (int lane = 0; lane < 4; lane++) env.rx[port].skew[lane] = $urandom_range(spread);
      env.rx[port].skew[first] = 0;
      env.rx[port].skew[last] = spread;
    endfunction

    // Lanes that lead the latest lane by more than six words
    function bit [3:0] leading_lanes(int port);
      bit [3:0] lanes;
      int latest;
      latest = env.rx[port].max_skew();
      for (int lane = 0; lane < 4; lane++) lanes[lane] = latest - env.rx[port].skew[lane] > 6;
      return lanes;
    endfunction

    // Patterns, clocks and skews of all ports, then reset and lock
    task setup(real ppm0, real ppm1, real ppm2, real ppm3, int spread);
      real ppm [4];
      ppm = '{ppm0, ppm1, ppm2, ppm3};
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, ppm[port]);
        set_skew(port, spread);
        env.pick_pattern(port, 0, port);
        env.pick_pattern(port, 1, port + 1);
      end

      // Port 3 runs on its own fill codes
      env.models[3].settings.idle_code = 8'h27;
      env.models[3].settings.skip_code = 8'h3E;
      env.models[3].settings.align_code = 8'h4A;
      env.reset_all();
      env.bring_up(4'hF);
    endtask

    // A long passing packet that opens a gate when it starts
    function int long_packet(int port, int length);
      expected_packet packet;
      packet_options options;
      rx_job job;
      int gate;
      gate = new_gate();
      packet = env.new_expected(port, 0, length, 5);
      options = new();
      env.axis[port].push_packet(packet);
      job = env.packet_job(port, 0, packet, options);
      job.gate = gate;
      env.rx[port].jobs.push_back(job);
      env.rx[port].jobs.push_back(env.fill_job(16));
      return gate;
    endfunction

    function expected_packet send_good(int port, int pattern, int length);
      expected_packet packet;
      packet_options options;
      packet = env.new_expected(port, pattern, length, 10);
      options = new();
      env.send(port, pattern, packet, options);
      return packet;
    endfunction

    function int random_length();
      int pick;
      pick = $urandom_range(99);
      if (pick < 5) return $urandom_range(15, 4);
      if (pick < 85) return $urandom_range(256, 16);
      return $urandom_range(600, 257);
    endfunction

    // Workload: back-to-back packets on every port at the minimum gap, rx_clk
    // at +300 and -300 ppm, six words of lane skew, a skip column every 2,000
    // words. words_per_cycle is measured from the pass flags: for each port,
    // the stream words between the first and last pass of the window, less
    // the skip columns dropped, over the core cycles between their flags.
    task workload();
      bit [31:0] drops_before [4];
      bit [31:0] drops_after [4];
      realtime   window_open;
      realtime   first_time;
      realtime   last_time;
      int        words;
      int        first;
      int        bytes;
      int        length;
      real       figure;
      real       slowest;
      real       window_cycles;

      note("workload: four ports, minimum gap, rx_clk +300/-300/+300/-300 ppm, lane skew 6");
      for (int port = 0; port < 4; port++) begin
        env.rx[port].column_interval = 2000;
        env.models[port].settings.lost_run = 8'd200;
      end
      setup(300.0, -300.0, 300.0, -300.0, 6);

      // Queue about 11,000 words on every port
      for (int port = 0; port < 4; port++) begin
        bytes = 0;
        while (bytes < 11000 * 16) begin
          length = random_length();
          env.send_random(port, length, length, 3);
          bytes += length + 16;
        end
      end
      note("workload: traffic queued");

      env.cycles(300);
      window_open = $realtime;
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
      env.drain(20000);
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);

      // Throughput of each port over its steady window
      slowest = 2.0;
      for (int port = 0; port < 4; port++) begin
        first = -1;
        foreach (env.board.pass_times[port][i]) begin
          if (first < 0 && env.board.pass_times[port][i] > window_open + 100.0 * core_period) first = i;
        end
        if (first < 0 || env.board.pass_times[port].size() < 2) begin
          bench_error($sformatf("workload: port %0d has no pass results in the window", port));
          continue;
        end
        first_time = env.board.pass_times[port][first];
        last_time = env.board.pass_times[port][env.board.pass_times[port].size() - 1];
        words = env.board.pass_words[port][env.board.pass_words[port].size() - 1] -
                env.board.pass_words[port][first];
        window_cycles = (last_time - first_time) / core_period;
        figure = (words - real'(drops_after[port] - drops_before[port])) / window_cycles;
        note($sformatf("workload: port %0d, %0d words less %0d dropped columns in %0.0f cycles: %0.5f words per cycle",
                       port, words, drops_after[port] - drops_before[port], window_cycles, figure));
        if (window_cycles < 10000.0) bench_error($sformatf("workload: port %0d window of %0.0f cycles is under 10,000",
                                                          port, window_cycles));
        if (figure < slowest) slowest = figure;
      end
      $display("FIGURE words_per_cycle %0.5f", slowest);

      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
      $display("FIGURE cycles %0d", longint'($realtime / core_period));
    endtask

    // Registers: reset values, access, byte strobes, unused addresses, a
    // write and a read taken in the same cycle, and the clear bits
    task registers();
      bit [31:0] value;
      bit [31:0] written;
      bit [31:0] expected;
      bit [31:0] strobed;
      bit [3:0]  strobe;
      bit [12:0] address;
      int        offsets [8] = '{CTRL, CODES, SOP0_VALUE, SOP0_MASK, SOP0_CTRL, SOP1_VALUE, SOP1_MASK, LOST_RUN};
      bit [31:0] writable [8] = '{32'h1, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0F0F,
                                  32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF};
      bit [31:0] shadow [4][8];
      bit [12:0] unused [$];

      note("registers: reset values");
      env.reset_all();
      env.cycles(30);
      check_register(ID_ADDRESS, ID_VALUE);
      check_register(LOG0_LEVEL_ADDRESS, 0);
      check_register(LOG1_LEVEL_ADDRESS, 0);
      check_register(LOG_CTRL_ADDRESS, 0);
      for (int port = 0; port < 4; port++) begin
        for (int r = 0; r < 8; r++) shadow[port][r] = (offsets[r] == CODES) ? 32'h007C_1C07 : 32'h0;
        check_port_registers(port, shadow[port], offsets);
        check_register(port_address(port, STATUS), 0);
        check_register(port_address(port, PASS_COUNT), 0);
        check_register(port_address(port, FAIL_COUNT), 0);
        check_register(port_address(port, SKIP_DROPS), 0);
        check_register(port_address(port, LOG_DROPS), 0);
      end
      check_register(log_address(0, 0, 0), 0);
      check_register(log_address(1, 255, 1), 0);

      note("registers: unused addresses read 0 and ignore writes");
      unused = '{13'h004, 13'h008, 13'h00C, 13'h01C, 13'h020, 13'h0FC, 13'h138, 13'h13C, 13'h178,
                 13'h1BC, 13'h1F8, 13'h200, 13'h400, 13'h800, 13'hFFC};
      foreach (unused[i]) begin
        env.axil.write(unused[i], $urandom, 4'hF);
        check_register(unused[i], 0);
      end

      note("registers: read-only registers ignore writes");
      env.axil.write(ID_ADDRESS, ~ID_VALUE);
      env.axil.write(LOG0_LEVEL_ADDRESS, 32'h1FF);
      env.axil.write(LOG1_LEVEL_ADDRESS, 32'h1FF);
      for (int port = 0; port < 4; port++) begin
        for (int offset = STATUS; offset <= LOG_DROPS; offset += 4) env.axil.write(port_address(port, offset), '1);
      end
      check_register(ID_ADDRESS, ID_VALUE);
      check_register(LOG0_LEVEL_ADDRESS, 0);
      check_register(LOG1_LEVEL_ADDRESS, 0);
      for (int port = 0; port < 4; port++) begin
        for (int offset = STATUS; offset <= LOG_DROPS; offset += 4) check_register(port_address(port, offset), 0);
        check_port_registers(port, shadow[port], offsets);
      end

      note("registers: full writes and byte strobes");
      for (int round = 0; round < 3; round++) begin
        for (int port = 0; port < 4; port++) begin
          for (int r = 1; r < 8; r++) begin
            written = $urandom;
            strobe = (round == 0) ? 4'hF : 4'($urandom);
            strobed = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
            env.axil.write(port_address(port, offsets[r]), written, strobe);
            shadow[port][r] = ((shadow[port][r] & ~strobed) | (written & strobed)) & writable[r];
          end
        end
        for (int port = 0; port < 4; port++) check_port_registers(port, shadow[port], offsets);
      end

      note("registers: enable and write-only bits");
      for (int port = 0; port < 4; port++) begin
        env.axil.write(port_address(port, CTRL), 32'hFFFF_FFFE);
        check_register(port_address(port, CTRL), 0);
        env.axil.write(port_address(port, CTRL), 32'h0000_0001, 4'h1);
        check_register(port_address(port, CTRL), 1);
        env.axil.write(port_address(port, CTRL), 32'h0000_0000, 4'hE);
        check_register(port_address(port, CTRL), 1);
        env.axil.write(port_address(port, CTRL), 32'h0000_0000);
        check_register(port_address(port, CTRL), 0);
      end
      env.axil.write(LOG_CTRL_ADDRESS, 32'h3);
      check_register(LOG_CTRL_ADDRESS, 0);

      note("registers: write and read of one register in one cycle");
      for (int attempt = 0; attempt < 4; attempt++) begin
        address = port_address(attempt, SOP0_VALUE);
        written = $urandom;
        same_cycle_access(address, shadow[attempt][2], written, attempt % 3);
        shadow[attempt][2] = written;
      end
      for (int port = 0; port < 4; port++) check_port_registers(port, shadow[port], offsets);

      note("registers: response held by bready");
      held_response();

      note("registers: counters, packet numbers and the logs after a clear");
      setup(0.0, 0.0, 0.0, 0.0, 3);
      for (int port = 0; port < 4; port++) begin
        repeat (6) env.send_random(port, 16, 120, 40);
      end
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.clear_port(port);
      env.cycles(10);
      for (int port = 0; port < 4; port++) begin
        check_register(port_address(port, PASS_COUNT), 0);
        check_register(port_address(port, FAIL_COUNT), 0);
        check_register(port_address(port, CTRL), 1);
      end
      env.axil.write(LOG_CTRL_ADDRESS, 32'h1);
      env.models[0].clear_log();
      env.models[1].clear_log();
      env.cycles(10);
      check_register(LOG0_LEVEL_ADDRESS, 0);
      check_register(log_address(0, 0, 0), 0);
      check_register(log_address(0, 0, 1), 0);
      env.axil.write(LOG_CTRL_ADDRESS, 32'h2);
      env.models[2].clear_log();
      env.models[3].clear_log();
      env.cycles(10);
      check_register(LOG1_LEVEL_ADDRESS, 0);
      for (int port = 0; port < 4; port++) begin
        repeat (4) env.send_random(port, 16, 120, 50);
      end
      env.finish_checks();
    endtask

    task check_register(bit [12:0] address, bit [31:0] expected);
      bit [31:0] value;
      env.axil.read(address, value);
      if (value != expected) bench_error($sformatf("register %h reads %h, expected %h", address, value, expected));
    endtask

    task check_port_registers(int port, bit [31:0] values [8], int offsets [8]);
      for (int r = 0; r < 8; r++) check_register(port_address(port, offsets[r]), values[r]);
    endtask

    // Offer a write and a read of one register, the read delayed by lag
    // cycles; a read taken in the write's cycle returns the old value
    task same_cycle_access(bit [12:0] address, bit [31:0] old_value, bit [31:0] new_value, int lag);
      longint write_cycle;
      longint read_cycle;
      bit [31:0] data;
      bit write_done;
      bit read_done;
      int waited;
      while (env.axil.write_busy || env.axil.read_busy) env.cycles(1);
      env.axil.write_busy = 1'b1;
      env.axil.read_busy = 1'b1;
      env.axil.drive_point();
      env.axil.aw_addr = address;
      env.axil.w_data = new_value;
      env.axil.w_strb = 4'hF;
      env.axil.aw_valid = 1'b1;
      env.axil.w_valid = 1'b1;
      env.axil.ar_addr = address;
      env.axil.ar_valid = (lag == 0);
      write_done = 1'b0;
      read_done = 1'b0;
      write_cycle = -1;
      read_cycle = -1;
      waited = 0;
      while (!(write_done && read_done) && waited < 50) begin
        env.axil.sample_point();
        if (pins.awvalid && pins.awready) write_cycle = env.axil.cycle;
        if (pins.arvalid && pins.arready) read_cycle = env.axil.cycle;
        if (pins.bvalid) write_done = 1'b1;
        if (pins.rvalid) begin
          read_done = 1'b1;
          data = pins.rdata;
        end
        env.axil.drive_point();
        if (write_cycle >= 0) begin
          env.axil.aw_valid = 1'b0;
          env.axil.w_valid = 1'b0;
        end
        if (read_cycle >= 0) env.axil.ar_valid = 1'b0;
        else if (waited + 1 >= lag) env.axil.ar_valid = 1'b1;
        waited++;
      end
      env.axil.write_busy = 1'b0;
      env.axil.read_busy = 1'b0;
      if (!(write_done && read_done)) begin
        bench_error($sformatf("write and read of %h did not both complete", address));
        return;
      end
      if (read_cycle == write_cycle && data != old_value) begin
        bench_error($sformatf("read of %h taken with its write returned %h, expected the old %h",
                              address, data, old_value));
      end
      if (read_cycle > write_cycle && data != new_value) begin
        bench_error($sformatf("read of %h after its write returned %h, expected %h", address, data, new_value));
      end
      if (read_cycle == write_cycle) note($sformatf("registers: write and read of %h taken in one cycle", address));
    endtask

    // bvalid stays until bready, and no new address is taken meanwhile
    task held_response();
      while (env.axil.write_busy) env.cycles(1);
      env.axil.write_busy = 1'b1;
      env.axil.b_ready = 1'b0;
      env.axil.drive_point();
      env.axil.aw_addr = port_address(0, LOST_RUN);
      env.axil.w_data = 32'h5A;
      env.axil.w_strb = 4'hF;
      env.axil.aw_valid = 1'b1;
      env.axil.w_valid = 1'b0;

      // The address alone is not taken
      repeat (3) begin
        env.axil.sample_point();
        if (pins.awready) bench_error("awready with wvalid low");
        env.axil.drive_point();
      end
      env.axil.w_valid = 1'b1;
      wait_write_taken();

      // Offer the next write while the response is held
      env.axil.aw_addr = port_address(1, LOST_RUN);
      env.axil.w_data = 32'hA5;
      env.axil.aw_valid = 1'b1;
      env.axil.w_valid = 1'b1;
      repeat (6) begin
        env.axil.sample_point();
        if (!pins.bvalid) bench_error("bvalid fell before bready");
        if (pins.awready) bench_error("write address taken while a response waits for bready");
        env.axil.drive_point();
      end
      env.axil.b_ready = 1'b1;
      wait_write_taken();
      env.axil.sample_point();
      if (!pins.bvalid) bench_error("no bvalid for the second write");
      env.axil.drive_point();
      env.axil.write_busy = 1'b0;
      check_register(port_address(0, LOST_RUN), 32'h5A);
      check_register(port_address(1, LOST_RUN), 32'hA5);
      env.axil.write(port_address(0, LOST_RUN), 0);
      env.axil.write(port_address(1, LOST_RUN), 0);
    endtask

    // From a drive point with the valids up, wait for the handshake and drop them
    task wait_write_taken();
      int waited;
      waited = 0;
      forever begin
        env.axil.sample_point();
        if (pins.awready && pins.wready) break;
        waited++;
        if (waited > 20) begin
          bench_error("write not taken");
          break;
        end
        env.axil.drive_point();
      end
      env.axil.drive_point();
      env.axil.aw_valid = 1'b0;
      env.axil.w_valid = 1'b0;
    endtask

    // core_rst_n alone in mid-traffic, three times at different pointer values
    task reset_core();
      int gate [4];
      int ready [4];
      int start_gate;
      rx_job job;
      expected_packet long_packets [4];
      expected_packet first [4];
      packet_options options;
      bit [31:0] sop1_value;
      bit [31:0] log_value;
      realtime fall_time;
      realtime rise_time;

      note("reset_core: core_rst_n alone in mid-traffic");
      setup(300.0, -300.0, -300.0, 300.0, 4);
      env.disable_pattern(2, 1);
      env.configure(2);
      for (int round = 0; round < 3; round++) begin
        // Start the long packets of all ports together, each with 120 of its
        // beats queued, so that the rest is written about 120 words before
        // its end and every packet is still in progress when the pin falls
        start_gate = new_gate();
        for (int port = 0; port < 4; port++) begin
          repeat (2 + round) env.send_random(port, 16, 160, 25);
          ready[port] = new_gate();
          job = new(JOB_MARK);
          job.gate = ready[port];
          env.rx[port].jobs.push_back(job);
          job = new(JOB_GATE);
          job.gate = start_gate;
          env.rx[port].jobs.push_back(job);
          long_packets[port] = env.new_expected(port, 0, 4000, 5);
          env.axis[port].push_packet(long_packets[port]);
          options = new();
          job = env.packet_job(port, 0, long_packets[port], options);
          job.ready_beats = 120;
          gate[port] = new_gate();
          job.gate = gate[port];
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
        for (int port = 0; port < 4; port++) begin
          wait_gate(ready[port], 4000);
          for (int waited = 0; waited < 2000 && long_packets[port].accepted_beats < 120; waited++) env.cycles(1);
        end
        env.cycles(20);
        gates[start_gate] = 1'b1;
        for (int port = 0; port < 4; port++) wait_gate(gate[port], 4000);
        for (int port = 0; port < 4; port++) begin
          for (int waited = 0; waited < 2000 && env.axis[port].busy(); waited++) env.cycles(1);
        end
        env.cycles($urandom_range(23));

        // Ports 0 and 1: fill the start FIFO so that a beat waits, offered, across the reset
        for (int port = 0; port < 2; port++) begin
          repeat (24) env.axis[port].push_packet(env.new_expected(port, 0, 16, 0));
        end
        env.cycles(40);
        for (int port = 0; port < 2; port++) begin
          if (!env.axis[port].offering || pins.tready[port]) begin
            bench_error($sformatf("reset_core: port %0d has no beat waiting before the reset", port));
          end
          first[port] = env.axis[port].current.packet;
          env.axis[port].items.delete();
        end

        // Nothing may be in flight when the pin falls
        if (!env.board.idle()) bench_error("reset_core: results still due before the reset");
        for (int port = 0; port < 4; port++) begin
          if (!env.models[port].in_packet) bench_error($sformatf("reset_core: port %0d not in a packet", port));
        end

        // Round 0 cuts a log read in the cfg_clk cycle of its handshake,
        // before any edge could bring its data, and round 2 one cycle later
        env.axil.read(log_address(0, 0, 0), log_value);
        side_response = 2'b11;
        side_data = '1;
        case (round)
          0, 2: begin
            note($sformatf("reset_core: log read taken, then core_rst_n falls %0d cfg_clk edges later", round / 2));
            fork
              side_read(log_address(0, 0, 0));
            join_none
            do next_sample(); while (!(pins.arvalid && pins.arready));
            if (round == 2) repeat (2) next_sample();
          end
          default: begin
            note("reset_core: write offered in the cycle core_rst_n falls");
            sop1_value = $urandom;
            fork
              env.axil.write(port_address(2, SOP1_VALUE), sop1_value);
            join_none
          end
        endcase

        // Ports 2 and 3: a first beat offered into an empty queue in the cycle the pin falls
        do next_sample(); while (cfg_cycle_start);
        for (int port = 2; port < 4; port++) begin
          first[port] = env.new_expected(port, 0, 48, 10);
          env.axis[port].push_packet(first[port]);
        end
        next_drive();
        env.core_reset_level = 1'b0;
        fall_time = $realtime + 0.05 * core_period;
        for (int port = 0; port < 4; port++) begin
          env.models[port].reset();
          env.rx[port].stop(24);
        end
        if (round == 1) begin
          fork
            side_read(log_address(0, 0, 0));
          join_none
        end
        env.cycles(16 + $urandom_range(8));
        env.core_drive_point();
        env.core_reset_level = 1'b1;
        rise_time = $realtime + 0.05 * core_period;
        note($sformatf("reset_core: released, round %0d", round));
        env.cycles(40);

        // Pending accesses end once the release reaches cfg_clk
        while (env.axil.read_busy || env.axil.write_busy) env.cycles(1);
        check_cut_log_read(log_value, env.axil.read_handshake, fall_time, rise_time);
        if (round == 1) begin
          env.models[2].settings.sop_value[1] = sop1_value;
          check_register(port_address(2, SOP1_VALUE), sop1_value);
        end
        for (int port = 0; port < 4; port++) begin
          env.check_status(port, 4'h0, 1'b0);
          check_register(port_address(port, PASS_COUNT), 0);
          if (first[port].accepted_beats == 0) bench_error($sformatf("port %0d: beat offered across the reset never taken", port));
        end
        check_register(LOG0_LEVEL_ADDRESS, 0);
        check_register(LOG1_LEVEL_ADDRESS, 0);

        // Deskew again; the first packet after the release must pass
        for (int port = 0; port < 4; port++) env.lock(port);
        env.cycles(60);
        for (int port = 0; port < 4; port++) begin
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 0, first[port], options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          repeat (4) env.send_random(port, 16, 160, 25);
        end
        env.finish_checks();
      end
    endtask

    // A log read answered after core_rst_n fell. Taken after the release,
    // it reads entry 0 above a level of 0, so OKAY and 0. Taken before, it
    // ends with SLVERR and 0, or with OKAY and the entry when its data had
    // reached cfg_clk, which needs a cfg_clk edge between handshake and fall.
    function void check_cut_log_read(bit [31:0] entry, realtime handshake, realtime fall_time, realtime rise_time);
      string text;
      text = $sformatf("log read taken at %0.1f ns, core_rst_n low from %0.1f to %0.1f ns, ended with rresp %b data %h",
                       handshake, fall_time, rise_time, side_response, side_data);
      if (handshake > rise_time) begin
        if (side_response != OKAY || side_data != 0) bench_error($sformatf("%s, expected OKAY and 0", text));
      end else if (handshake + 2.0 * core_period > fall_time) begin
        if (side_response != SLVERR || side_data != 0) bench_error($sformatf("%s, expected SLVERR and 0", text));
      end else if (!(side_response == SLVERR && side_data == 0) && !(side_response == OKAY && side_data == entry)) begin
        bench_error($sformatf("%s, expected SLVERR and 0 or OKAY and %h", text, entry));
      end
      note(text);
    endfunction

    // Leave a write response and a read response waiting, held by bready and rready
    task hold_responses();
      int waited;
      bit write_taken;
      bit read_taken;
      while (env.axil.write_busy || env.axil.read_busy) env.cycles(1);
      env.axil.write_busy = 1'b1;
      env.axil.read_busy = 1'b1;
      env.axil.b_ready = 1'b0;
      env.axil.r_ready = 1'b0;
      env.axil.drive_point();
      env.axil.aw_addr = LOG_CTRL_ADDRESS;
      env.axil.w_data = 32'h0;
      env.axil.w_strb = 4'hF;
      env.axil.aw_valid = 1'b1;
      env.axil.w_valid = 1'b1;
      env.axil.ar_addr = ID_ADDRESS;
      env.axil.ar_valid = 1'b1;
      waited = 0;
      while ((env.axil.aw_valid || env.axil.ar_valid) && waited < 20) begin
        env.axil.sample_point();
        write_taken = pins.awvalid && pins.awready;
        read_taken = pins.arvalid && pins.arready;
        env.axil.drive_point();
        if (write_taken) begin
          env.axil.aw_valid = 1'b0;
          env.axil.w_valid = 1'b0;
        end
        if (read_taken) env.axil.ar_valid = 1'b0;
        waited++;
      end
      repeat (3) env.axil.drive_point();
      env.axil.sample_point();
      if (!pins.bvalid || !pins.rvalid) bench_error("reset_cfg: responses not waiting before the reset");
    endtask

    // cfg_rst_n alone in mid-traffic, then pulses of exactly two cfg_clk cycles
    task reset_cfg();
      int gate [4];
      bit [31:0] written;
      bit [31:0] value;
      int waited;
      int accepted_before;
      expected_packet held [4];
      packet_options options;

      note("reset_cfg: cfg_rst_n alone in mid-traffic");
      setup(-300.0, 300.0, 0.0, -300.0, 5);
      for (int port = 0; port < 4; port++) begin
        repeat (3) env.send_random(port, 16, 200, 25);
        gate[port] = long_packet(port, 3200);
      end
      for (int port = 0; port < 4; port++) wait_gate(gate[port], 4000);
      env.cycles(30 + $urandom_range(20));

      // Leave a write response and a read response waiting
      hold_responses();

      // A new write offered in the cycle the pin falls, held through the reset
      env.axil.drive_point();
      written = $urandom;
      env.axil.aw_addr = port_address(1, SOP1_VALUE);
      env.axil.w_data = written;
      env.axil.aw_valid = 1'b1;
      env.axil.w_valid = 1'b1;
      accepted_before = env.axis[0].accepted;
      for (int port = 0; port < 4; port++) begin
        held[port] = env.new_expected(port, 0, 64, 10);
        env.axis[port].push_packet(held[port]);
      end
      env.cfg_reset_level = 1'b0;
      for (int port = 0; port < 4; port++) begin
        void'(env.rx[port].cut(24));
        env.models[port].settings.set_defaults();
      end
      env.axil.sample_point();
      if (pins.bvalid || pins.rvalid) bench_error("reset_cfg: bvalid or rvalid still high after the pin fell");
      repeat (12) env.axil.drive_point();
      env.cfg_reset_level = 1'b1;
      env.axil.b_ready = 1'b1;
      env.axil.r_ready = 1'b1;
      note("reset_cfg: released");

      // The write held across the release is taken once the readies rise
      waited = 0;
      forever begin
        env.axil.sample_point();
        if (pins.awready && pins.wready) break;
        waited++;
        if (waited > 20) begin
          bench_error("reset_cfg: write offered across the release never taken");
          break;
        end
        env.axil.drive_point();
      end
      env.axil.drive_point();
      env.axil.aw_valid = 1'b0;
      env.axil.w_valid = 1'b0;
      env.axil.sample_point();
      if (!pins.bvalid) bench_error("reset_cfg: no bvalid for the write after the release");
      repeat (2) env.axil.drive_point();
      env.axil.write_busy = 1'b0;
      env.axil.read_busy = 1'b0;
      if (env.axis[0].accepted == accepted_before) bench_error("reset_cfg: AXI4-Stream took no beat during cfg reset");

      // Registers return to their reset values, counters and logs stay
      for (int port = 0; port < 4; port++) begin
        check_register(port_address(port, CTRL), 0);
        check_register(port_address(port, CODES), 32'h007C_1C07);
        check_register(port_address(port, SOP0_MASK), 0);
        check_register(port_address(port, LOST_RUN), 0);
      end
      check_register(port_address(1, SOP1_VALUE), written);
      env.models[1].settings.sop_value[1] = written;
      env.cycles(80);
      env.check_model_errors();
      for (int port = 0; port < 4; port++) env.check_counters(port);
      env.check_all_logs();

      // Configure again; the queued packets are compared as usual
      note("reset_cfg: configure and lock again");
      for (int port = 0; port < 4; port++) begin
        env.pick_pattern(port, 0, port);
        env.pick_pattern(port, 1, port + 1);
      end
      env.models[3].settings.idle_code = 8'h27;
      env.models[3].settings.skip_code = 8'h3E;
      env.models[3].settings.align_code = 8'h4A;
      env.bring_up(4'hF);
      for (int port = 0; port < 4; port++) begin
        options = new();
        env.rx[port].jobs.push_back(env.packet_job(port, 0, held[port], options));
        env.rx[port].jobs.push_back(env.fill_job(16));
        repeat (4) env.send_random(port, 16, 200, 25);
      end
      env.finish_checks();

      // The shortest pulse, falling in either core_clk cycle of a cfg_clk
      // cycle. The responses it cuts must not show again after the pin
      // rises, while bready and rready are still low.
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("reset_cfg: pulse of two cfg_clk cycles from core_clk cycle %0d of a cfg_clk cycle", phase));
        hold_responses();
        do next_sample(); while (cfg_cycle_start != phase[0]);
        next_drive();
        env.cfg_reset_level = 1'b0;
        for (int port = 0; port < 4; port++) begin
          void'(env.rx[port].cut(24));
          env.models[port].settings.set_defaults();
        end
        env.cycles(4);
        next_drive();
        env.cfg_reset_level = 1'b1;
        for (int cycle = 0; cycle < 12; cycle++) begin
          next_sample();
          if (pins.bvalid || pins.rvalid || pins.awready || pins.arready) begin
            bench_error($sformatf("reset_cfg: bvalid %b rvalid %b awready %b arready %b %0d cycles after cfg_rst_n rose from a pulse of two cfg_clk cycles",
                                  pins.bvalid, pins.rvalid, pins.awready, pins.arready, cycle));
          end
        end
        env.axil.b_ready = 1'b1;
        env.axil.r_ready = 1'b1;
        env.axil.write_busy = 1'b0;
        env.axil.read_busy = 1'b0;

        // The bus works at once after the release, from register reset values
        env.axil.write(port_address(phase, LOST_RUN), 32'h20);
        env.axil.read(port_address(phase, LOST_RUN), value);
        if (value != 32'h20) bench_error($sformatf("reset_cfg: LOST_RUN reads %h after the pulse and a write of 20", value));
        check_register(port_address(phase, CTRL), 0);
      end
    endtask

    // rx_rst_nN alone in mid-traffic, twice per port at different pointers
    task reset_rx();
      int gate;
      int accepted_before;
      bit [31:0] value;
      int waited;
      expected_packet first;
      packet_options options;

      note("reset_rx: each rx_rst_nN alone in mid-traffic");
      setup(300.0, -300.0, 300.0, -300.0, 6);
      for (int port = 0; port < 4; port++) begin
        for (int round = 0; round < 2; round++) begin
          for (int other = 0; other < 4; other++) begin
            if (other != port) repeat (5) env.send_random(other, 16, 200, 20);
          end
          repeat (1 + round) env.send_random(port, 16, 200, 20);
          gate = long_packet(port, 1600);
          wait_gate(gate, 4000);
          env.cycles(40 + $urandom_range(23));

          // Beats are taken as usual while the receive side is in reset
          first = env.new_expected(port, 0, 80, 10);
          env.axis[port].push_packet(first);
          accepted_before = env.axis[port].accepted;
          env.core_drive_point();
          env.rx[port].reset_level = 1'b0;
          void'(env.rx[port].cut(24));
          env.cycles(8);
          env.axil.read(port_address(port, STATUS), value);
          if (!value[5]) bench_error($sformatf("port %0d: STATUS.rx_reset 0 during its receive reset", port));
          env.cycles(16 + $urandom_range(8));
          env.core_drive_point();
          env.rx[port].reset_level = 1'b1;
          if (env.axis[port].accepted == accepted_before) begin
            bench_error($sformatf("port %0d: no beat taken during its receive reset", port));
          end

          // Wait for the reset handshake, then deskew
          waited = 0;
          do begin
            env.axil.read(port_address(port, STATUS), value);
            waited++;
          end while (value[5] && waited < 40);
          if (value[5]) bench_error($sformatf("port %0d: STATUS.rx_reset stays 1 after the release", port));
          env.cycles(20);
          env.lock(port);
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 0, first, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          repeat (3) env.send_random(port, 16, 200, 20);
          note($sformatf("reset_rx: port %0d round %0d released", port, round));
        end
      end
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
    endtask

    // Lane skew at the tolerated limit and one word past it, at both ppm
    // extremes, and an overflow while locked
    task skew_ppm();
      int lane;
      int skips_before;

      note("skew_ppm: lane skew 6 at +300 and -300 ppm");
      for (int port = 0; port < 4; port++) env.rx[port].column_interval = 1500;
      setup(300.0, 300.0, -300.0, -300.0, 6);
      for (int port = 0; port < 4; port++) begin
        repeat (40) env.send_random(port, 16, 400, 5);
      end
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);

      // Seven words of skew must report the leading lane's overflow
      note("skew_ppm: lane skew 7 reports overflow");
      for (int port = 0; port < 4; port++) begin
        env.enable(port, 1'b0);
        env.models[port].unlock();
      end
      for (int port = 0; port < 4; port++) begin
        set_skew(port, 7);
        env.enable(port, 1'b1);
      end
      env.cycles(30);
      for (int port = 0; port < 4; port++) begin
        rx_job job;
        env.rx[port].jobs.push_back(env.idle_job(32));
        job = new(JOB_ALIGN);
        env.rx[port].jobs.push_back(job);
        env.rx[port].jobs.push_back(env.idle_job(64));
      end
      env.cycles(120);
      for (int port = 0; port < 4; port++) env.check_status(port, leading_lanes(port), 1'b0);

      // Clear the overflow and deskew at six words
      note("skew_ppm: clear, then lock again at skew 6");
      for (int port = 0; port < 4; port++) begin
        env.clear_port(port);
        set_skew(port, 6);
      end
      env.cycles(20);
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b0);
      for (int port = 0; port < 4; port++) env.lock(port);
      env.cycles(80);
      for (int port = 0; port < 4; port++) begin
        env.check_status(port, 4'h0, 1'b1);
        repeat (10) env.send_random(port, 16, 300, 10);
      end
      env.drain(6000);

      // A receive clock 1% fast without skip columns overflows every lane
      note("skew_ppm: port 1 at +1% without skip columns overflows while locked");
      env.rx[1].column_interval = 0;
      env.enable(1, 1'b0);
      env.models[1].unlock();
      foreach (env.rx[1].skew[l]) env.rx[1].skew[l] = 0;
      env.enable(1, 1'b1);
      env.cycles(30);
      env.lock(1);
      env.cycles(60);
      env.check_status(1, 4'h0, 1'b1);
      env.set_ppm(1, 10000.0);
      env.cycles(1800);
      env.check_status(1, 4'hF, 1'b0);

      // Empty the buffers with a receive reset: deskew discards no faster
      // than words arrive, so the backlog of the fast clock would remain
      env.set_ppm(1, 300.0);
      env.rx[1].column_interval = 1500;
      env.core_drive_point();
      env.rx[1].reset_level = 1'b0;
      env.cycles(20);
      env.core_drive_point();
      env.rx[1].reset_level = 1'b1;
      env.cycles(30);
      env.clear_port(1);
      env.cycles(10);
      env.check_status(1, 4'h0, 1'b0);
      env.lock(1);
      env.cycles(60);
      env.check_status(1, 4'h0, 1'b1);
      for (int port = 0; port < 4; port++) repeat (8) env.send_random(port, 16, 300, 10);
      env.finish_checks();
    endtask

    // Start patterns at every offset, masked bytes at every position, fill
    // inside and between packets, and a gap of three idles
    task sop_offsets();
      expected_packet packet;
      expected_packet later;
      packet_options options;
      int length;
      rx_job job;
      int start_end [6][2] = '{'{1, 4}, '{2, 9}, '{3, 12}, '{5, 8}, '{7, 11}, '{9, 12}};

      note("sop_offsets: both patterns at all 16 offsets on every port");
      setup(-300.0, 300.0, -300.0, 300.0, 3);
      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < 4; port++) begin
          for (int pattern = 0; pattern < 2; pattern++) begin
            for (int offset = 0; offset < 16; offset++) begin
              length = $urandom_range(90, 17);
              packet = env.new_expected(port, pattern, length, 0);

              // Mask the byte at this offset in every beat
              for (int i = 0; i < packet.data.size(); i++) begin
                if (i % 16 == (offset + 7 * pattern + 3 * round) % 16) packet.compare[i] = 1'b0;
              end
              options = new();
              options.fill_percent = 8;
              options.control_percent = 4;
              if ((offset + round) % 4 == 1) options.mismatch.push_back($urandom_range(length - 1, 4));
              env.rx[port].jobs.push_back(env.offset_job(offset));
              env.axis[port].push_packet(packet);
              env.rx[port].jobs.push_back(env.packet_job(port, pattern, packet, options));
            end
          end
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
      end
      env.drain(6000);

      // A 17-byte packet at byte 0, three idles, the next start at byte 4
      note("sop_offsets: 17-byte packet, three idles, next start at byte 4");
      for (int port = 0; port < 4; port++) begin
        for (int variant = 0; variant < 3; variant++) begin
          packet = env.new_expected(port, 0, 17, 0);
          later = env.new_expected(port, 1, $urandom_range(60, 20), 10);
          options = new();
          if (variant == 1) options.mismatch.push_back(16);
          if (variant == 2) options.mismatch.push_back(4);
          env.rx[port].jobs.push_back(env.offset_job(0));
          env.axis[port].push_packet(packet);
          env.rx[port].jobs.push_back(env.packet_job(port, 0, packet, options));
          env.rx[port].jobs.push_back(env.raw_job(port, env.models[port].settings.idle_code, 3));
          options = new();
          env.axis[port].push_packet(later);
          env.rx[port].jobs.push_back(env.packet_job(port, 1, later, options));
          env.rx[port].jobs.push_back(env.fill_job(20));
        end
      end
      env.drain(4000);

      // Mismatches in bytes carried over from a straddling word
      note("sop_offsets: mismatches in straddling words");
      for (int port = 0; port < 4; port++) begin
        for (int offset = 1; offset < 16; offset += 2) begin
          packet = env.new_expected(port, port % 2, 64, 0);
          options = new();
          options.mismatch.push_back(16 - offset + $urandom_range(15));
          env.rx[port].jobs.push_back(env.offset_job(offset));
          env.axis[port].push_packet(packet);
          env.rx[port].jobs.push_back(env.packet_job(port, port % 2, packet, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
      end
      env.drain(4000);

      // Packets that are more than half skip and alignment symbols, so that
      // the expected beats are read well ahead of the compare
      note("sop_offsets: packets mostly of skip and alignment symbols");
      for (int port = 0; port < 4; port++) begin
        for (int count = 0; count < 6; count++) begin
          length = $urandom_range(250, 100);
          packet = env.new_expected(port, count % 2, length, 10);
          options = new();
          options.fill_percent = 60;
          options.control_percent = 3;
          if (count == 3) options.mismatch.push_back($urandom_range(length - 1, 4));
          env.send(port, count % 2, packet, options);
        end
      end
      env.drain(4000);

      // An old packet that started at byte p ends at byte e > p of a word,
      // so its last bytes make a complete word and a partial one, and the
      // next start follows three idles later in the same word
      note("sop_offsets: next start three idles after a packet that ends past its start offset");
      for (int port = 0; port < 4; port++) begin
        for (int pair = 0; pair < 6; pair++) begin
          packet = env.new_expected(port, pair % 2, 32 - start_end[pair][0] + start_end[pair][1], 0);
          later = env.new_expected(port, 1 - pair % 2, $urandom_range(60, 20), 10);
          options = new();
          if (pair == 2) options.mismatch.push_back(packet.length - 1);
          env.rx[port].jobs.push_back(env.offset_job(start_end[pair][0]));
          env.axis[port].push_packet(packet);
          env.rx[port].jobs.push_back(env.packet_job(port, pair % 2, packet, options));
          env.rx[port].jobs.push_back(env.raw_job(port, env.models[port].settings.idle_code, 3));
          options = new();
          env.axis[port].push_packet(later);
          env.rx[port].jobs.push_back(env.packet_job(port, 1 - pair % 2, later, options));
          env.rx[port].jobs.push_back(env.offset_job(0));

          // Send a skip column, so that the word held back can be dropped
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
        end
      end
      env.drain(4000);
      column_lookahead();
      env.finish_checks();
    endtask

    // A skip column right before a word whose start pattern begins at its
    // last byte, so that the pattern's other bytes are the lookahead. The
    // receive clock runs 1% fast with a column every 109 words, which keeps
    // a few words in the buffers beyond a read, so that the columns are
    // dropped. 109 is 1 modulo the buffer depth, so the twelve columns fall
    // on every entry.
    task column_lookahead();
      expected_packet packet;
      packet_options options;
      rx_job job;
      int pattern;
      real ppm [4] = '{-300.0, 300.0, -300.0, 300.0};
      bit [31:0] drops_before [4];
      bit [31:0] drops_after [4];
      int fast [4];

      note("sop_offsets: skip columns right before starts at byte 15, rx_clk 1% fast");
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
      for (int port = 0; port < 4; port++) begin
        fast[port] = new_gate();

        // Take the pattern whose bytes 1 to 3 are compared, where there is one
        pattern = (port % 3 == 2) ? 1 : 0;
        env.rx[port].column_interval = 0;
        env.rx[port].jobs.push_back(env.offset_job(0));

        // Empty the buffers of words held back by aligner holds before
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 4));
        end
        job = new(JOB_MARK);
        job.gate = fast[port];
        env.rx[port].jobs.push_back(job);
        env.rx[port].jobs.push_back(env.idle_job(16 * 200));
        for (int group = 0; group < 12; group++) begin
          packet = env.new_expected(port, pattern, 20, 10);
          options = new();
          env.axis[port].push_packet(packet);
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.raw_job(port, env.models[port].settings.idle_code, 15));
          env.rx[port].jobs.push_back(env.packet_job(port, pattern, packet, options));
          env.rx[port].jobs.push_back(env.offset_job(0));
          env.rx[port].jobs.push_back(env.idle_job(16 * 104));
        end

        // Bring the fill back down with more columns
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 8));
        end
      end

      // Speed up each receive clock once its buffers are empty
      for (int port = 0; port < 4; port++) begin
        wait_gate(fast[port], 2000);
        env.set_ppm(port, 10000.0);
      end
      env.drain(4000);
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, ppm[port]);
        env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);
        note($sformatf("sop_offsets: port %0d dropped %0d of 24 skip columns", port,
                       drops_after[port] - drops_before[port]));
      end
    endtask

    // Short, long and failed packets each followed at the minimum gap by a
    // good one, lost starts, unexpected and late packets, a disable, and the
    // last packet of a run
    task packet_ends();
      expected_packet packet;
      expected_packet held;
      packet_options options;
      rx_job job;
      int gate;
      int pending;
      bit [4:0] counts [5] = '{5'd0, 5'd17, 5'd18, 5'd19, 5'd31};

      // A damaged start as the first traffic after the core reset, closely
      // followed by a good packet, with LOST_RUN 20 set at bring-up
      note("packet_ends: a lost start first after the core reset, then a good packet");
      for (int port = 0; port < 4; port++) begin
        env.models[port].settings.lost_run = 8'd20;
      end
      setup(300.0, -300.0, 300.0, -300.0, 4);
      for (int port = 0; port < 4; port++) begin
        packet = env.new_expected(port, 0, 48 + 16 * port, 0);
        options = new();
        options.damage_start = 1'b1;
        env.send(port, 0, packet, options, 20);
        void'(send_good(port, 1, 40 + 8 * port));
      end
      env.drain(4000);

      // Turn lost starts off again while the ports are disabled
      for (int port = 0; port < 4; port++) begin
        env.enable(port, 1'b0);
        env.models[port].settings.lost_run = 8'd0;
        env.axil.write(port_address(port, LOST_RUN), 32'd0);
        env.enable(port, 1'b1);
      end
      env.cycles(30);
      for (int port = 0; port < 4; port++) begin
        env.lock(port);
      end

      note("packet_ends: short, long and failed packets, each followed by a good one");
      for (int port = 0; port < 4; port++) begin
        for (int kind = 0; kind < 6; kind++) begin
          packet = env.new_expected(port, kind % 2, 32 + 16 * (kind % 3) + kind, 10);
          options = new();
          case (kind)
            0: options.deliver = packet.length - 1;
            1: options.deliver = packet.length + 1;
            2: options.mismatch.push_back(packet.length - 1);
            3: options.deliver = 16 * (packet.length / 16);
            4: options.deliver = packet.length + 17;
            default: options.mismatch.push_back(4);
          endcase
          env.send(port, kind % 2, packet, options);
          void'(send_good(port, (kind + 1) % 2, $urandom_range(120, 16)));
        end
      end
      env.drain(4000);

      // 36 of 40 bytes with byte 33 wrong, four words of skips, idle
      note("packet_ends: short packet ended by skip symbols, skip columns inside a packet");
      for (int port = 0; port < 4; port++) begin
        packet = env.new_expected(port, 1, 40, 0);
        options = new();
        options.deliver = 36;
        options.mismatch.push_back(33);
        env.axis[port].push_packet(packet);
        env.rx[port].jobs.push_back(env.packet_job(port, 1, packet, options));
        env.rx[port].jobs.push_back(env.raw_job(port, env.models[port].settings.skip_code, 64));
        env.rx[port].jobs.push_back(env.idle_job(16));

        // Skip columns inside a packet
        packet = env.new_expected(port, 0, 120, 5);
        options = new();
        options.fill_percent = 10;
        env.axis[port].push_packet(packet);
        env.push_split(port, env.packet_job(port, 0, packet, options), 40, 2);
        env.rx[port].jobs.push_back(env.fill_job(16));
        void'(send_good(port, 0, 48));
      end
      env.drain(4000);

      // A packet with no expected packet queued, then a good one
      note("packet_ends: unexpected packet, then a good one");
      for (int port = 0; port < 4; port++) begin
        options = new();
        env.rx[port].jobs.push_back(env.packet_job(port, 0, null, options));
        env.rx[port].jobs.push_back(env.fill_job(16));
        env.axis[port].push_barrier(env.board.flagged[port] + 1, 20);
        void'(send_good(port, 1, 70));
      end
      env.drain(4000);

      // Last beats of 16 bytes whose TUSER count is 0 or 17 to 31, taken as 16
      note("packet_ends: last-beat counts 0, 17, 18, 19 and 31");
      for (int port = 0; port < 4; port++) begin
        foreach (counts[i]) begin
          packet = env.new_expected(port, i % 2, 48, 10);
          packet.count_code[2] = counts[i];
          options = new();
          if (i == 2) options.deliver = 47;
          env.send(port, i % 2, packet, options);
        end
      end
      env.drain(4000);

      // Beats written only after their packet failed as late, once with the
      // late beat's queue pointer in each half of an eight-beat block. The
      // write pointer counts every beat pushed since the reset.
      note("packet_ends: late beats at two queue pointers, each then a good packet");
      for (int port = 0; port < 4; port++) begin
        pending = env.board.flagged[port];
        for (int round = 0; round < 2; round++) begin
          held = env.new_expected(port, round, 160, 0);
          held.late_beat = 1 + (4 * round + 16 - env.axis[port].pushed_beats % 8) % 8;
          env.axis[port].push_beats(held, 0, held.late_beat - 1);
          env.axis[port].push_barrier(pending + 1, 20);
          env.axis[port].push_beats(held, held.late_beat, held.beats() - 1);
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, round, held, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          void'(send_good(port, 1 - round, $urandom_range(90, 20)));
          pending += 2;
        end
      end
      env.drain(4000);

      // Short packets that end on a beat boundary while their next beat is
      // not yet written: the end needs no beat, so each fails as short
      note("packet_ends: short packets ending on a beat boundary ahead of an unwritten beat");
      for (int port = 0; port < 4; port++) begin
        pending = env.board.flagged[port];
        for (int round = 0; round < 2; round++) begin
          held = env.new_expected(port, round, 64 + 16 * round, 10);
          held.late_beat = 2 + round;
          env.axis[port].push_beats(held, 0, held.late_beat - 1);
          env.axis[port].push_barrier(pending + 1, 20);
          env.axis[port].push_beats(held, held.late_beat, held.beats() - 1);
          options = new();
          options.deliver = 16 * held.late_beat;
          env.rx[port].jobs.push_back(env.offset_job(0));
          env.rx[port].jobs.push_back(env.packet_job(port, round, held, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          void'(send_good(port, 1 - round, $urandom_range(90, 20)));
          pending += 2;
        end
      end
      env.drain(4000);

      // A short packet whose expected packet is long, so that its rest is
      // still being skipped when an unexpected packet follows at the minimum
      // gap. The first is longer than the queue, so the queue would lock if
      // the skip stopped. Every port runs at the rate of core_clk here, so a
      // read held without cause stays in the flag latency.
      note("packet_ends: short packets of long expected packets, each then an unexpected packet");
      for (int port = 0; port < 4; port++) env.set_ppm(port, 0.0);
      for (int port = 0; port < 4; port++) begin
        pending = env.board.flagged[port];
        for (int round = 0; round < 8; round++) begin
          packet = env.new_expected(port, round % 2, (round == 0) ? 3200 : 16 * (20 + round), 10);
          options = new();
          options.deliver = 16 + 5 * round;
          env.send(port, round % 2, packet, options);
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 1 - round % 2, null, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          pending += 2;
          env.axis[port].push_barrier(pending, 20);
        end
        void'(send_good(port, 0, 80));
      end
      env.drain(6000);
      env.set_ppm(0, 300.0);
      env.set_ppm(1, -300.0);
      env.set_ppm(2, 300.0);
      env.set_ppm(3, -300.0);

      // The last packet of a run, 17 bytes with its last byte wrong
      note("packet_ends: final 17-byte packet with its last byte wrong, then idle");
      for (int port = 0; port < 4; port++) begin
        packet = env.new_expected(port, 0, 17, 0);
        options = new();
        options.mismatch.push_back(16);
        env.send(port, 0, packet, options, 0);
      end
      env.drain(4000);
      env.cycles(300);

      // Disable in mid-packet, enable and lock again
      note("packet_ends: disable in mid-packet");
      for (int port = 0; port < 4; port++) begin
        gate = long_packet(port, 1600);
        wait_gate(gate, 4000);
        env.cycles(40);
        env.enable(port, 1'b0);
        void'(env.rx[port].cut(24));
      end
      env.cycles(40);

      // Turn on lost starts while the ports are disabled
      for (int port = 0; port < 4; port++) begin
        env.models[port].settings.lost_run = 8'd20;
        env.axil.write(port_address(port, LOST_RUN), 32'd20);
        env.enable(port, 1'b1);
      end
      env.cycles(30);
      for (int port = 0; port < 4; port++) begin
        env.lock(port);
        void'(send_good(port, 0, 64));
        void'(send_good(port, 1, 33));
      end
      env.drain(4000);
      lost_starts();
      env.finish_checks();
    endtask

    // Kept data bytes that match no pattern, since no pattern's first byte
    // is a data byte
    function rx_job garbage_job(int count);
      rx_job job;
      token_t token;
      job = new(JOB_RAW);
      token.flag = 1'b0;
      token.pattern_tail = 1'b0;
      token.filler = 1'b0;
      repeat (count) begin
        token.value = 8'($urandom);
        job.tokens.push_back(token);
      end
      return job;
    endfunction

    function rx_job idle_byte_job(int port);
      rx_job job;
      token_t token;
      job = new(JOB_RAW);
      token.value = env.models[port].settings.idle_code;
      token.flag = 1'b1;
      token.pattern_tail = 1'b0;
      token.filler = 1'b0;
      job.tokens.push_back(token);
      return job;
    endfunction

    // Lost starts with LOST_RUN 20 on every port: with and without an
    // expected packet queued, a pattern match while bytes are discarded, a
    // lost packet longer than the queue, and the queue held full behind one
    task lost_starts();
      expected_packet packet;
      expected_packet later;
      packet_options options;
      rx_job job;
      int gate [4];
      int taken [4];
      int flagged [4];

      note("packet_ends: damaged starts, then three good packets");
      for (int port = 0; port < 4; port++) begin
        for (int round = 0; round < 2; round++) begin
          packet = env.new_expected(port, round, 48 + 16 * port + round, 0);
          options = new();
          options.damage_start = 1'b1;
          env.send(port, round, packet, options, 20);
          repeat (3) void'(send_good(port, $urandom_range(1), $urandom_range(100, 20)));
        end
      end
      env.drain(4000);

      // The match of the next start ends the discard, with no idle between
      note("packet_ends: a start pattern among the discarded bytes starts a packet");
      for (int port = 0; port < 4; port++) begin
        for (int round = 0; round < 3; round++) begin
          packet = env.new_expected(port, 0, 64, 0);
          later = env.new_expected(port, 1, $urandom_range(80, 20), 10);
          options = new();
          options.damage_start = 1'b1;
          options.deliver = 30 + 7 * round + port;
          env.axis[port].push_packet(packet);
          env.axis[port].push_packet(later);

          // Send the damaged packet only once the next one is written too
          job = env.packet_job(port, 0, packet, options);
          job.expected = later;
          job.ready_beats = later.beats();
          env.rx[port].jobs.push_back(job);
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 1, later, options));
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
      end
      env.drain(4000);

      // A lost start with nothing queued fails and takes nothing, so the
      // packet written after its result is taken by the next start
      note("packet_ends: lost start with no expected packet queued");
      for (int port = 0; port < 4; port++) begin
        env.rx[port].jobs.push_back(garbage_job(24 + 9 * port));
        env.rx[port].jobs.push_back(env.fill_job(16));
        env.axis[port].push_barrier(env.board.flagged[port] + 1, 20);
        void'(send_good(port, 0, 70));
      end
      env.drain(4000);

      // An idle inside a word restarts the run, so only the kept bytes after
      // it count: a run of exactly LOST_RUN passes, one byte more is lost
      note("packet_ends: runs of 20 and 21 kept bytes after an idle in mid-word or at byte 15");
      for (int port = 0; port < 4; port++) begin
        for (int round = 0; round < 4; round++) begin
          env.rx[port].jobs.push_back(env.offset_job(0));
          env.rx[port].jobs.push_back(garbage_job((round < 2) ? 3 + 2 * port : 15));
          env.rx[port].jobs.push_back(idle_byte_job(port));
          env.rx[port].jobs.push_back(garbage_job(20 + round % 2));
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
        env.axis[port].push_barrier(env.board.flagged[port] + 2, 20);
        void'(send_good(port, 1, 50));
      end
      env.drain(4000);

      // A lost start and a match in one word with one packet queued: the lost
      // start takes it, so the match finds none and fails as unexpected
      note("packet_ends: lost start and a match in one word with one packet queued");
      for (int port = 0; port < 4; port++) begin
        packet = env.new_expected(port, 0, 16 + 48 * port, 0);
        env.axis[port].push_packet(packet);
        for (int waited = 0; waited < 400 && packet.accepted_beats < packet.beats(); waited++) env.cycles(1);
        if (packet.accepted_beats < packet.beats()) bench_error($sformatf("port %0d: packet ahead of the lost start not taken", port));
        options = new();
        env.rx[port].jobs.push_back(env.offset_job(0));
        env.rx[port].jobs.push_back(garbage_job(21));
        env.rx[port].jobs.push_back(env.packet_job(port, port % 2, null, options));
        env.rx[port].jobs.push_back(env.fill_job(16));
        env.axis[port].push_barrier(env.board.flagged[port] + 2, 20);
        void'(send_good(port, 1, 40));
      end
      env.drain(4000);

      // A lost packet of 200 beats is skipped beat by beat as it is written
      note("packet_ends: lost start of a packet longer than the queue");
      for (int port = 0; port < 4; port++) begin
        packet = env.new_expected(port, 1, 3200 - port, 0);
        options = new();
        options.damage_start = 1'b1;
        options.deliver = 40;
        env.send(port, 1, packet, options);
        repeat (2) void'(send_good(port, $urandom_range(1), $urandom_range(100, 20)));
      end
      env.drain(6000);

      // Behind a lost packet of 20 beats, nine packets of 16 beats are offered
      // while the receive side is held: the lost packet's beats are freed and
      // exactly 128 beats of the others fill the queue
      note("packet_ends: queue filled behind a lost packet while the receive side waits");
      for (int port = 0; port < 4; port++) begin
        taken[port] = env.axis[port].accepted;
        flagged[port] = env.board.flagged[port];
        packet = env.new_expected(port, 0, 320, 0);
        options = new();
        options.damage_start = 1'b1;
        options.deliver = 36;
        env.send(port, 0, packet, options);
        gate[port] = new_gate();
        job = new(JOB_GATE);
        job.gate = gate[port];
        env.rx[port].jobs.push_back(job);
        for (int i = 0; i < 9; i++) void'(send_good(port, i % 2, 256));
      end
      for (int port = 0; port < 4; port++) begin
        for (int waited = 0; waited < 2000 && env.board.flagged[port] == flagged[port]; waited++) env.cycles(1);
      end
      env.cycles(300);
      for (int port = 0; port < 4; port++) begin
        if (env.axis[port].accepted - taken[port] != 148 || pins.tready[port]) begin
          bench_error($sformatf("port %0d: %0d beats taken behind the lost packet with tready %b, expected 148 and 0",
                                port, env.axis[port].accepted - taken[port], pins.tready[port]));
        end
        gates[gate[port]] = 1'b1;
      end
    endtask

    // A lost start held in S2 while the aligner holds its read, with LOST_RUN
    // 16. Two packets of 16 bytes follow a packet of 48 with no fill between,
    // then one of 17 and one of 16 each follow a single idle, so that the
    // aligner's queue of compare words is full as the last one ends. That
    // word ends with 12 kept bytes, and the next word of 16 kept bytes makes
    // the lost start and waits in S2 while A2 holds. The lost packet is 200
    // beats long, so the queue locks unless the lost start frees its beats.
    task lost_holds();
      int lengths [5] = '{48, 16, 16, 17, 16};
      expected_packet chain [4][5];
      expected_packet lost [4];
      expected_packet good [4];
      packet_options options;
      rx_job job;

      note("lost_holds: lost starts of 200-beat packets held in S2 by a full aligner queue");
      for (int port = 0; port < 4; port++) env.models[port].settings.lost_run = 8'd16;
      setup(300.0, 300.0, 300.0, 300.0, 2);
      for (int round = 0; round < 2; round++) begin

        // Queue the expected packets before the stream, so that every start finds one
        for (int port = 0; port < 4; port++) begin
          for (int link = 0; link < 5; link++) begin
            chain[port][link] = env.new_expected(port, link % 2, lengths[link], 10);
            env.axis[port].push_packet(chain[port][link]);
          end
          lost[port] = env.new_expected(port, 0, 3200 - 16 * port, 0);
          env.axis[port].push_packet(lost[port]);
          good[port] = env.new_expected(port, 1, $urandom_range(60, 20), 10);
          env.axis[port].push_packet(good[port]);
        end
        for (int port = 0; port < 4; port++) begin
          for (int waited = 0; waited < 400 && lost[port].accepted_beats == 0; waited++) env.cycles(1);
          if (lost[port].accepted_beats == 0) bench_error($sformatf("port %0d: lost packet not taken", port));
        end
        env.cycles(20);

        // Send the chain, the kept bytes and a good packet
        for (int port = 0; port < 4; port++) begin
          env.rx[port].jobs.push_back(env.offset_job(0));
          for (int link = 0; link < 5; link++) begin
            options = new();
            if (link >= 3) env.rx[port].jobs.push_back(idle_byte_job(port));
            env.rx[port].jobs.push_back(env.packet_job(port, link % 2, chain[port][link], options));
          end
          env.rx[port].jobs.push_back(idle_byte_job(port));
          env.rx[port].jobs.push_back(garbage_job(12 + 16 + 4 * round));
          env.rx[port].jobs.push_back(env.fill_job(16));
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 1, good[port], options));
          env.rx[port].jobs.push_back(env.fill_job(16));

          // Drop skip columns for the words that the holds left in the buffers
          repeat (4) begin
            job = new(JOB_SKIP);
            env.rx[port].jobs.push_back(job);
          end
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
        env.drain(6000);
      end
      env.finish_checks();
    endtask

    // Runs of kept bytes held in S1 while A2 holds, with LOST_RUN 40. The
    // chain of lost_holds fills the aligner's queue of compare words, and A2
    // then holds while the third word after the chain's last word waits in
    // S1. In round 0 a run of 44 kept bytes begins after the last packet's
    // idle and makes its lost start in that held word. In rounds 1 and 2
    // the run begins a word later, after 12 more idles, and is 39 or 40
    // bytes long, so the held word is full of kept bytes and must count once
    // towards LOST_RUN.
    task kept_run_holds();
      int lengths [5] = '{48, 16, 16, 17, 16};
      int runs [3] = '{44, 39, 40};
      expected_packet chain [4][5];
      expected_packet lost [4];
      expected_packet good [4][3];
      packet_options options;
      rx_job job;

      note("kept_run_holds: runs of kept bytes held in S1 by a full aligner queue, LOST_RUN 40");
      for (int port = 0; port < 4; port++) env.models[port].settings.lost_run = 8'd40;
      setup(300.0, 300.0, 300.0, 300.0, 2);
      for (int round = 0; round < 3; round++) begin
        if (round == 0) note("kept_run_holds: round 0, a run of 44 kept bytes with its lost start in the held word");
        else note($sformatf("kept_run_holds: round %0d, a run of %0d kept bytes that fills the held word", round, runs[round]));

        // Queue the expected packets before the stream
        for (int port = 0; port < 4; port++) begin
          for (int link = 0; link < 5; link++) begin
            chain[port][link] = env.new_expected(port, link % 2, lengths[link], 10);
            env.axis[port].push_packet(chain[port][link]);
          end
          if (round == 0) begin
            lost[port] = env.new_expected(port, 0, $urandom_range(64, 17), 0);
            env.axis[port].push_packet(lost[port]);
          end
          good[port][round] = env.new_expected(port, 1, $urandom_range(60, 20), 10);
          env.axis[port].push_packet(good[port][round]);
        end
        for (int port = 0; port < 4; port++) begin
          for (int waited = 0; waited < 400 && good[port][round].accepted_beats == 0; waited++) env.cycles(1);
          if (good[port][round].accepted_beats == 0) bench_error($sformatf("port %0d: good packet not taken", port));
        end
        env.cycles(20);

        // Send the chain, the run and a good packet
        for (int port = 0; port < 4; port++) begin
          env.rx[port].jobs.push_back(env.offset_job(0));
          for (int link = 0; link < 5; link++) begin
            options = new();
            if (link >= 3) env.rx[port].jobs.push_back(idle_byte_job(port));
            env.rx[port].jobs.push_back(env.packet_job(port, link % 2, chain[port][link], options));
          end
          env.rx[port].jobs.push_back(idle_byte_job(port));
          if (round > 0) repeat (12) env.rx[port].jobs.push_back(idle_byte_job(port));
          env.rx[port].jobs.push_back(garbage_job(runs[round]));
          env.rx[port].jobs.push_back(env.fill_job(16));
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 1, good[port][round], options));
          env.rx[port].jobs.push_back(env.fill_job(16));

          // Drop skip columns for the words that the holds left in the buffers
          repeat (4) begin
            job = new(JOB_SKIP);
            env.rx[port].jobs.push_back(job);
          end
          env.rx[port].jobs.push_back(env.fill_job(16));
        end
        env.drain(6000);
      end
      env.finish_checks();

      // Check the stimulus: the model fails each lost packet and passes every good one
      for (int port = 0; port < 4; port++) begin
        if (lost[port].result == null || lost[port].result.pass) begin
          bench_error($sformatf("kept_run_holds: port %0d lost packet not failed in the model", port));
        end
        for (int round = 0; round < 3; round++) begin
          if (good[port][round].result == null || !good[port][round].result.pass) begin
            bench_error($sformatf("kept_run_holds: port %0d round %0d good packet not a pass in the model", port, round));
          end
        end
      end
    endtask

    // Starts in consecutive words with SOP0 the single control symbol 0xFB.
    // Five packets of 2, 4, 4, 4 and 1 to 64 bytes start at bytes 0, 2, 6,
    // 10 and 14 of five words, each followed by 16 idles, then packets of 1
    // to 4 bytes at the minimum gap. The expected packets are queued before
    // the stream, so each start finds its packet about 20 places ahead.
    task start_burst();
      real ppm [4] = '{300.0, -300.0, 150.0, -150.0};
      expected_packet packets [4][$];

      note("start_burst: port 0 alone at the core_clk rate, five starts in five words");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, 0.0);
        foreach (env.rx[port].skew[lane]) env.rx[port].skew[lane] = 0;
        single_symbol_pattern(port);
      end
      env.reset_all();
      env.bring_up(4'h1);
      queue_bursts(0, 24, 0, packets[0]);
      env.drain(4000);
      env.check_status(0, 4'h0, 1'b1);

      // Relock port 0 at +300 ppm and bring up the others
      note("start_burst: every port, rx_clk at +300, -300, +150 and -150 ppm");
      env.enable(0, 1'b0);
      env.models[0].unlock();
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, ppm[port]);
        env.rx[port].column_interval = 1500;
        if (port > 0) begin
          set_skew(port, 3);
          env.configure(port);
        end
        env.enable(port, 1'b1);
      end
      env.cycles(30);
      for (int port = 0; port < 4; port++) env.lock(port);
      env.cycles(60);
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
      for (int port = 0; port < 4; port++) queue_bursts(port, 24, 0, packets[port]);
      env.drain(4000);

      note("start_burst: packets of 1 to 4 bytes at the minimum gap on every port");
      for (int port = 0; port < 4; port++) queue_bursts(port, 0, 1500, packets[port]);
      env.drain(6000);
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);

      // Check the stimulus: the model passes every packet
      for (int port = 0; port < 4; port++) begin
        foreach (packets[port][i]) begin
          if (packets[port][i].result == null || !packets[port][i].result.pass) begin
            bench_error($sformatf("start_burst: port %0d packet of serial %0d not a pass in the model",
                                  port, packets[port][i].serial));
            break;
          end
        end
        note($sformatf("start_burst: port %0d, %0d packets", port, packets[port].size()));
      end
    endtask

    // SOP0 the control symbol 0xFB alone, SOP1 off
    function void single_symbol_pattern(int port);
      env.models[port].settings.sop_value[0] = 32'h0000_00FB;
      env.models[port].settings.sop_mask[0] = 32'h0000_00FF;
      env.models[port].settings.sop_flags[0] = 4'b0001;
      env.models[port].settings.sop_flag_mask[0] = 4'b0001;
      env.disable_pattern(port, 1);
    endfunction

    // Queue every expected packet first, then hold the stream until the
    // start FIFO is full, so that no start waits for its packet
    task queue_bursts(int port, int bursts, int singles, ref expected_packet packets [$]);
      int lengths [5] = '{2, 4, 4, 4, 0};
      expected_packet packet;
      packet_options options;
      rx_job jobs [$];
      rx_job job;
      int gate;
      int accepted;

      gate = new_gate();
      job = new(JOB_GATE);
      job.gate = gate;
      env.rx[port].jobs.push_back(job);
      accepted = env.axis[port].accepted;

      // Send bursts of five, each from byte 0 of a word
      for (int burst = 0; burst < bursts; burst++) begin
        job = env.offset_job(0);
        job.idle_only = 1'b1;
        jobs.push_back(job);
        for (int link = 0; link < 5; link++) begin
          packet = env.new_expected(port, 0, link < 4 ? lengths[link] : $urandom_range(64, 1), 10);
          env.axis[port].push_packet(packet);
          packets.push_back(packet);
          options = new();
          job = env.packet_job(port, 0, packet, options);
          job.ready_beats = 0;
          jobs.push_back(job);
          jobs.push_back(env.idle_job(16));
        end
      end

      // Send packets of 1 to 4 bytes, mixed fill after the first idle
      for (int single = 0; single < singles; single++) begin
        packet = env.new_expected(port, 0, $urandom_range(4, 1), 10);
        env.axis[port].push_packet(packet);
        packets.push_back(packet);
        options = new();
        job = env.packet_job(port, 0, packet, options);
        job.ready_beats = 0;
        jobs.push_back(job);
        jobs.push_back(env.fill_job(16));
      end
      foreach (jobs[i]) env.rx[port].jobs.push_back(jobs[i]);

      // Wait for 16 starts in the top's FIFO and 4 taken ahead by the port
      for (int waited = 0; waited < 400 && env.axis[port].accepted - accepted < 20 &&
           env.axis[port].busy(); waited++) begin
        env.cycles(1);
      end
      env.cycles(20);
      gates[gate] = 1'b1;
    endtask

    // A lost start and a match in one word, with LOST_RUN 16 and SOP0 the
    // single control symbol 0xFB. Port 0 alone first, in the words W0 to W15
    // below, then packets of 1 to 4 bytes on every port, some after a run
    // of data bytes that ends at the next packet's match.
    task lost_start_burst();
      real ppm [4] = '{0.0, 300.0, -300.0, 150.0};
      expected_packet passing [4][$];
      expected_packet lost [4][$];

      note("lost_start_burst: port 0 at the core_clk rate, a lost start and a match in word W4");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, 0.0);
        foreach (env.rx[port].skew[lane]) env.rx[port].skew[lane] = 0;
        single_symbol_pattern(port);
        env.models[port].settings.lost_run = 8'd16;
      end
      env.reset_all();
      env.bring_up(4'h1);
      lost_start_words(passing[0], lost[0]);
      env.drain(4000);
      env.check_status(0, 4'h0, 1'b1);

      // Relock port 0 and bring up the others
      note("lost_start_burst: every port, rx_clk at the core_clk rate, +300, -300 and +150 ppm");
      env.enable(0, 1'b0);
      env.models[0].unlock();
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, ppm[port]);
        env.rx[port].column_interval = 1500;
        if (port > 0) env.configure(port);
        env.enable(port, 1'b1);
      end
      env.cycles(30);
      for (int port = 0; port < 4; port++) env.lock(port);
      env.cycles(60);
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);

      note("lost_start_burst: 200 packets of 1 to 4 bytes on every port, one in four after a lost run");
      for (int port = 0; port < 4; port++) queue_lost_runs(port, 200, passing[port], lost[port]);
      env.drain(6000);
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);

      // Check the stimulus: the model passes every packet and fails every lost start
      for (int port = 0; port < 4; port++) begin
        foreach (passing[port][i]) begin
          if (passing[port][i].result == null || !passing[port][i].result.pass) begin
            bench_error($sformatf("lost_start_burst: port %0d packet of serial %0d not a pass in the model",
                                  port, passing[port][i].serial));
            break;
          end
        end
        foreach (lost[port][i]) begin
          if (lost[port][i].result == null || lost[port][i].result.pass ||
              lost[port][i].result.reason != LOST_START) begin
            bench_error($sformatf("lost_start_burst: port %0d packet of serial %0d not a lost start in the model",
                                  port, lost[port][i].serial));
            break;
          end
        end
        note($sformatf("lost_start_burst: port %0d, %0d packets and %0d lost starts",
                       port, passing[port].size(), lost[port].size()));
      end
    endtask

    // Port 0 from byte 0 of word W0: 0xFB at bytes 0, 1 and 2 of W0 to W2,
    // each followed by 16 idles. W3 ends with 13 data bytes and W4 begins
    // with 4 more, so the 17th makes a lost start, and 0xFB follows at byte
    // 4 of W4. Then 0xFB at bytes 5 to 15 of W5 to W15, each followed by 16
    // idles. Every expected packet is one beat with its byte 0xFB compared.
    task lost_start_words(ref expected_packet passing [$], ref expected_packet lost [$]);
      expected_packet packet;
      packet_options options;
      rx_job job;
      int gate;

      // Start the stream after 100 idle words
      job = env.offset_job(0);
      job.idle_only = 1'b1;
      env.rx[0].jobs.push_back(job);
      env.rx[0].jobs.push_back(env.idle_job(1600));
      gate = new_gate();
      job = new(JOB_MARK);
      job.gate = gate;
      env.rx[0].jobs.push_back(job);

      // Queue the expected packets, the fourth for the lost start
      for (int link = 0; link < 16; link++) begin
        packet = env.new_expected(0, 0, 1, 0);
        env.axis[0].push_packet(packet);
        if (link == 3) begin
          lost.push_back(packet);
          env.rx[0].jobs.push_back(garbage_job(17));
        end else begin
          passing.push_back(packet);
          options = new();
          job = env.packet_job(0, 0, packet, options);
          job.ready_beats = 0;
          env.rx[0].jobs.push_back(job);
          env.rx[0].jobs.push_back(env.idle_job(16));
        end
      end

      // Every expected packet must be transferred before W0
      wait_gate(gate, 400);
      note($sformatf("lost_start_burst: W0 is stream word %0d", env.rx[0].next_index - 1));
      foreach (passing[i]) begin
        if (passing[i].accepted_beats == 0) bench_error("lost_start_burst: an expected packet was not transferred before W0");
      end
      if (lost[0].accepted_beats == 0) bench_error("lost_start_burst: the lost start's packet was not transferred before W0");
    endtask

    // Packets of 1 to 4 bytes at the minimum gap of mixed fill. One in four
    // comes after a run of 17 to 36 data bytes, which is a lost start that
    // takes the expected packet queued ahead of the packet. Three runs in
    // four are 17 to 20 bytes, so that the lost start and the match often
    // share a word only two words after the last start. The stream is held
    // until 20 expected packets are taken.
    task queue_lost_runs(int port, int count, ref expected_packet passing [$], ref expected_packet lost [$]);
      expected_packet packet;
      packet_options options;
      rx_job jobs [$];
      rx_job job;
      int gate;
      int accepted;

      gate = new_gate();
      job = new(JOB_GATE);
      job.gate = gate;
      env.rx[port].jobs.push_back(job);
      accepted = env.axis[port].accepted;

      for (int single = 0; single < count; single++) begin
        if ($urandom_range(3) == 0) begin
          packet = env.new_expected(port, 0, 1, 0);
          env.axis[port].push_packet(packet);
          lost.push_back(packet);
          jobs.push_back(garbage_job(($urandom_range(3) > 0) ? $urandom_range(20, 17) : $urandom_range(36, 21)));
        end
        packet = env.new_expected(port, 0, $urandom_range(4, 1), 10);
        env.axis[port].push_packet(packet);
        passing.push_back(packet);
        options = new();
        job = env.packet_job(port, 0, packet, options);
        job.ready_beats = 0;
        jobs.push_back(job);
        jobs.push_back(env.fill_job(16));
      end
      foreach (jobs[i]) env.rx[port].jobs.push_back(jobs[i]);

      // Wait for 16 starts in the top's FIFO and 4 taken ahead by the port
      for (int waited = 0; waited < 400 && env.axis[port].accepted - accepted < 20 &&
           env.axis[port].busy(); waited++) begin
        env.cycles(1);
      end
      env.cycles(20);
      gates[gate] = 1'b1;
    endtask

    // An idle link with a skip column every 5 to 16 words and no alignment
    // word after the lock, at the tolerated skew of 6 words. Each port runs
    // one case: rx_clk 300 ppm fast with lanes 1 to 3 six words behind lane
    // 0, or with lane 2 six words ahead; 150 ppm fast with lane 0 six words
    // behind, or with lanes 0 to 3 five, eight, five and two words late.
    // Then every port at 300 ppm slow with the same skew.
    task idle_skew();
      realtime periods [4] = '{0.9997, 0.9997, 0.99985, 0.99985};
      int skews [4][4] = '{'{0, 6, 6, 6}, '{6, 6, 0, 6}, '{6, 0, 0, 0}, '{5, 8, 5, 2}};
      bit [31:0] value;
      bit [31:0] drops_before [4];
      int words_before [4];
      int columns_before [4];
      bit [3:0] failed;
      int words;
      real expected;
      int lowest;
      int highest;

      note("idle_skew: idle words and skip columns at 6 words of skew, rx_clk 300 and 150 ppm fast");
      for (int port = 0; port < 4; port++) begin
        env.rx[port].period = periods[port] * core_period;
        env.rx[port].skew = skews[port];
        env.pick_pattern(port, 0, port);
        env.disable_pattern(port, 1);
      end
      env.reset_all();
      env.bring_up(4'hF);
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
        words_before[port] = env.rx[port].next_index;
        columns_before[port] = env.rx[port].columns_sent;
        idle_columns(port, 60000);
      end

      // Poll STATUS while the buffers drift
      failed = '0;
      poll_idle(failed);

      // Check the columns dropped against the drift
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), value);
        words = env.rx[port].next_index - words_before[port];

        // W words at N ppm fast are read in W(1 - N*1e-6) cycles, so about W*N*1e-6 columns drop
        expected = words * (1.0 - env.rx[port].period / core_period);
        lowest = int'(expected) - 3;
        highest = int'(expected) + 2;
        note($sformatf("idle_skew: port %0d dropped %0d of %0d skip columns over %0d words, %0d to %0d expected",
                       port, value - drops_before[port], env.rx[port].columns_sent - columns_before[port],
                       words, lowest, highest));
        if (int'(value - drops_before[port]) < lowest || int'(value - drops_before[port]) > highest) begin
          bench_error($sformatf("idle_skew: port %0d dropped %0d skip columns over %0d words at %0.0f ppm fast, expected %0d to %0d",
                                port, value - drops_before[port], words,
                                1.0e6 * (core_period / env.rx[port].period - 1.0), lowest, highest));
        end
      end

      // Slow every receive clock and let the extra word of fill drain.
      // At 300 ppm slow the clock alone takes the one cycle in 3,333 that
      // may carry no word, and the buffers stay at their steady fill, so no
      // column may be dropped.
      note("idle_skew: rx_clk 300 ppm slow, no skip column dropped once the fill settles");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, -300.0);
        idle_columns(port, 5000);
      end
      poll_idle(failed);
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
        columns_before[port] = env.rx[port].columns_sent;
        idle_columns(port, 12000);
      end
      poll_idle(failed);
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), value);
        note($sformatf("idle_skew: port %0d at 300 ppm slow dropped %0d of %0d skip columns",
                       port, value - drops_before[port], env.rx[port].columns_sent - columns_before[port]));
        if (value != drops_before[port]) begin
          bench_error($sformatf("idle_skew: port %0d dropped %0d skip columns at 300 ppm slow with its buffers at steady fill",
                                port, value - drops_before[port]));
        end
      end

      // Send a packet after the idle stretch
      note("idle_skew: one packet on every port after the idle stretch");
      for (int port = 0; port < 4; port++) begin
        void'(send_good(port, 0, $urandom_range(80, 16)));
        idle_columns(port, 64);
      end
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
    endtask

    // Read STATUS of every port every 500 cycles until the idle jobs are sent
    task poll_idle(ref bit [3:0] failed);
      bit [31:0] value;
      int cycle;
      cycle = 0;
      while (env.rx[0].busy() || env.rx[1].busy() || env.rx[2].busy() || env.rx[3].busy()) begin
        env.cycles(500);
        cycle += 500;
        for (int port = 0; port < 4; port++) begin
          env.axil.read(port_address(port, STATUS), value);
          if (!failed[port] && (value[3:0] != 0 || !value[4])) begin
            failed[port] = 1'b1;
            bench_error($sformatf("idle_skew: port %0d STATUS %h about %0d cycles into an idle stretch, expected locked with no overflow",
                                  port, value, cycle));
          end
        end
        if (cycle % 5000 == 0) note($sformatf("idle_skew: %0d cycles idle, %0d ports failed", cycle, $countones(failed)));
      end
    endtask

    // Idle words with a skip column after every 5 to 16 of them
    function void idle_columns(int port, int words);
      rx_job job;
      int count;
      int sent;
      sent = 0;
      while (sent < words) begin
        count = $urandom_range(16, 5);
        env.rx[port].jobs.push_back(env.idle_job(16 * count));
        job = new(JOB_SKIP);
        env.rx[port].jobs.push_back(job);
        sent += count + 1;
      end
    endfunction

    // Short core_rst_n pulses, seen low by 4, 5, 6 and 16 core_clk edges,
    // each with the first beat of the next expected packet offered on every
    // port from the cycle the pin falls until it is taken. No core_clk logic
    // leaves reset before the fifth edge after the rise, so tready must stay
    // low until then, and the beat must be the first one queued after the
    // reset. A register read is offered as the pin falls.
    task reset_pulse();
      int edges [6] = '{4, 5, 6, 16, 4, 5};
      expected_packet first [4];
      packet_options options;
      realtime rise_time;
      bit [12:0] address;
      bit [31:0] old_value;

      note("reset_pulse: short core_rst_n pulses with a beat offered across each");
      setup(300.0, -300.0, 300.0, -300.0, 3);
      foreach (edges[round]) begin
        for (int port = 0; port < 4; port++) repeat (2) env.send_random(port, 16, 120, 0);
        env.drain(4000);

        // Fall in either core_clk cycle of a cfg_clk cycle
        do next_sample(); while (cfg_cycle_start == round[0]);
        for (int port = 0; port < 4; port++) begin
          first[port] = env.new_expected(port, 0, 48, 10);
          env.axis[port].push_packet(first[port]);
        end

        // Offer a read of ID or of a counter as the pin falls
        side_response = 2'b11;
        side_data = '1;
        address = (round % 2 == 1) ? ID_ADDRESS : port_address(round / 2, PASS_COUNT);
        old_value = (round % 2 == 1) ? ID_VALUE : env.models[round / 2].pass_count;
        fork
          side_read(address);
        join_none
        env.core_drive_point();
        env.core_reset_level = 1'b0;
        note($sformatf("reset_pulse: round %0d, core_rst_n falls at %0.1f ns", round, $realtime + 0.05 * core_period));
        for (int port = 0; port < 4; port++) env.models[port].reset();
        env.cycles(edges[round]);
        env.core_drive_point();
        env.core_reset_level = 1'b1;
        rise_time = $realtime + 0.05 * core_period;
        note($sformatf("reset_pulse: round %0d, core_rst_n low for %0d edges", round, edges[round]));
        env.cycles(40);

        // The beat held across the pulse is taken once the release is through
        for (int port = 0; port < 4; port++) begin
          if (first[port].accepted_beats == 0) begin
            bench_error($sformatf("reset_pulse: port %0d beat offered across the pulse never taken", port));
          end else if (first[port].accept_time[0] < rise_time + (CORE_RELEASE_EDGES + 0.5) * core_period) begin
            bench_error($sformatf("reset_pulse: port %0d took its beat %0.1f cycles after core_rst_n rose",
                                  port, (first[port].accept_time[0] - rise_time) / core_period));
          end
        end
        // The read ends with OKAY, and a counter with its old or its reset value
        while (env.axil.read_busy) env.cycles(1);
        if (side_response != OKAY || (side_data != old_value && (round % 2 == 1 || side_data != 0))) begin
          bench_error($sformatf("reset_pulse: read of %h across the pulse gave rresp %b data %h, expected OKAY and %h%s",
                                address, side_response, side_data, old_value, (round % 2 == 1) ? "" : " or 0"));
        end else begin
          note($sformatf("reset_pulse: read of %h across the pulse gave %h", address, side_data));
        end
        for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b0);

        // Deskew again; the beat held across the pulse is the first packet's
        for (int port = 0; port < 4; port++) env.lock(port);
        env.cycles(60);
        for (int port = 0; port < 4; port++) begin
          options = new();
          env.rx[port].jobs.push_back(env.packet_job(port, 0, first[port], options));
          env.rx[port].jobs.push_back(env.fill_job(16));
          repeat (2) env.send_random(port, 16, 120, 0);
        end
        env.drain(4000);
      end
      env.finish_checks();
    endtask

    // Start patterns with fill among their bytes: FB 55 AA 33 with byte 0 a
    // control symbol, its first three bytes at the end of a word, a skip
    // column next and 0x33 at byte 0 of the word after it, and the whole
    // pattern in one word with a skip or alignment symbol after its first,
    // second or third byte. Each such packet must pass, and the good packet
    // after it must take its own expected packet.
    task sop_fill();
      bit [31:0] drops_before [4];
      bit [31:0] drops_after [4];
      real ppm [4] = '{300.0, -300.0, 300.0, -300.0};
      int fast [4];
      int groups_done [4];
      rx_job job;

      note("sop_fill: start patterns with skip and alignment symbols among their bytes");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, ppm[port]);
        set_skew(port, 3);
        env.models[port].settings.sop_value[0] = 32'h33AA_55FB;
        env.models[port].settings.sop_mask[0] = 32'hFFFF_FFFF;
        env.models[port].settings.sop_flags[0] = 4'b0001;
        env.models[port].settings.sop_flag_mask[0] = 4'b1111;
        env.disable_pattern(port, 1);
      end
      env.reset_all();
      env.bring_up(4'hF);
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);

      note("sop_fill: pattern split by a skip column, and by one symbol inside a word");
      for (int port = 0; port < 4; port++) begin
        for (int round = 0; round < 2; round++) begin
          split_by_column(port);
          void'(send_good(port, 0, $urandom_range(80, 16)));
          for (int after = 1; after <= 3; after++) begin
            for (int kind = 0; kind < 2; kind++) begin
              split_by_symbol(port, after, kind == 0 ? env.models[port].settings.skip_code
                                                     : env.models[port].settings.align_code);
              void'(send_good(port, 0, $urandom_range(80, 16)));
            end
          end
        end
      end
      env.drain(6000);
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);
        note($sformatf("sop_fill: port %0d at %0.0f ppm dropped %0d of %0d skip columns", port, ppm[port],
                       drops_after[port] - drops_before[port], 2));
        drops_before[port] = drops_after[port];
      end

      // A receive clock 1% fast with a column about every 107 words keeps the
      // buffers full enough that some of the columns are dropped
      note("sop_fill: pattern split by a skip column, rx_clk 1% fast");
      for (int port = 0; port < 4; port++) begin
        fast[port] = new_gate();
        groups_done[port] = new_gate();
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 4));
        end
        job = new(JOB_MARK);
        job.gate = fast[port];
        env.rx[port].jobs.push_back(job);
        env.rx[port].jobs.push_back(env.idle_job(16 * 200));
        repeat (12) begin
          split_by_column(port);
          env.rx[port].jobs.push_back(env.idle_job(16 * 100));
        end
        job = new(JOB_MARK);
        job.gate = groups_done[port];
        env.rx[port].jobs.push_back(job);
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 8));
        end
      end
      for (int port = 0; port < 4; port++) begin
        wait_gate(fast[port], 2000);
        env.set_ppm(port, 10000.0);
        env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
      end

      // Count the drops of the twelve columns inside patterns
      for (int port = 0; port < 4; port++) begin
        wait_gate(groups_done[port], 4000);
        env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);
        note($sformatf("sop_fill: port %0d at +1%% dropped %0d skip columns while it sent the 12 inside patterns",
                       port, drops_after[port] - drops_before[port]));
      end
      env.drain(4000);
      for (int port = 0; port < 4; port++) env.set_ppm(port, ppm[port]);
      for (int port = 0; port < 4; port++) void'(send_good(port, 0, $urandom_range(80, 16)));
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
    endtask

    // Bytes of a packet that a stream may split anywhere, even in its pattern
    function rx_job loose_packet(int port, int pattern, expected_packet packet);
      rx_job job;
      packet_options options;
      options = new();
      job = env.packet_job(port, pattern, packet, options);
      foreach (job.tokens[i]) job.tokens[i].pattern_tail = 1'b0;
      return job;
    endfunction

    // Pattern bytes 0 to 2 at bytes 13 to 15 of a word, a skip column, then
    // byte 3 at byte 0 of the next word and the rest of the packet
    function void split_by_column(int port);
      expected_packet packet;
      rx_job job;
      rx_job rest;
      rx_job column;
      packet = env.new_expected(port, 0, $urandom_range(40, 20), 10);
      env.axis[port].push_packet(packet);
      job = env.offset_job(13);
      job.idle_only = 1'b1;
      env.rx[port].jobs.push_back(job);
      job = loose_packet(port, 0, packet);
      rest = new(JOB_RAW);
      while (job.tokens.size() > 3) rest.tokens.push_front(job.tokens.pop_back());
      column = new(JOB_SKIP);
      env.rx[port].jobs.push_back(job);
      env.rx[port].jobs.push_back(column);
      env.rx[port].jobs.push_back(rest);
      env.rx[port].jobs.push_back(env.idle_job(32));
    endfunction

    // The whole pattern inside one word, with one fill symbol after pattern
    // byte after - 1
    function void split_by_symbol(int port, int after, bit [7:0] code);
      expected_packet packet;
      rx_job job;
      packet = env.new_expected(port, 0, $urandom_range(40, 20), 10);
      env.axis[port].push_packet(packet);
      job = env.offset_job($urandom_range(11));
      job.idle_only = 1'b1;
      env.rx[port].jobs.push_back(job);
      job = loose_packet(port, 0, packet);
      job.tokens.insert(after, env.rx[port].fill_token(code));
      env.rx[port].jobs.push_back(job);
      env.rx[port].jobs.push_back(env.idle_job(32));
    endfunction

    // Start patterns with one skip or alignment symbol at every place, at
    // every offset, and skip columns after each pattern byte. SOP0 compares
    // all four bytes. SOP1 leaves bit 4 of byte 1 uncompared, and each packet
    // sends that bit opposite to SOP1_VALUE. SOP1 compares byte 3 at first
    // and then leaves it uncompared, so that it fits any byte.
    task sop_layouts();
      bit [31:0] drops_before [4];
      bit [31:0] drops_after [4];

      note("sop_layouts: both patterns with one symbol at each place, at all 16 offsets");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, -300.0);
        set_skew(port, 3);
        env.models[port].settings.sop_value[0] = 32'h33AA_55FB;
        env.models[port].settings.sop_mask[0] = 32'hFFFF_FFFF;
        env.models[port].settings.sop_flags[0] = 4'b0001;
        env.models[port].settings.sop_flag_mask[0] = 4'b1111;
        env.models[port].settings.sop_value[1] = 32'hC25A_D6FD;
        env.models[port].settings.sop_mask[1] = 32'hFFFF_EFFF;
        env.models[port].settings.sop_flags[1] = 4'b0001;
        env.models[port].settings.sop_flag_mask[1] = 4'b1111;
      end
      env.reset_all();
      env.bring_up(4'hF);
      in_word_layouts();

      // A skip column after each pattern byte, passed over at -300 ppm
      note("sop_layouts: skip columns inside patterns at offsets 12 to 15, passed over");
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
      for (int port = 0; port < 4; port++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          for (int offset = 12; offset < 16; offset++) begin
            for (int gap = 0; gap < 4; gap++) begin
              if (last_compared(port, pattern, offset, gap) <= 19) send_layout(port, pattern, offset, gap, 1'b1);
            end
          end
        end
      end
      env.drain(6000);
      for (int port = 0; port < 4; port++) begin
        env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);
        if (drops_after[port] != drops_before[port]) begin
          bench_error($sformatf("sop_layouts: port %0d at -300 ppm dropped %0d skip columns", port,
                                drops_after[port] - drops_before[port]));
        end
      end

      dropped_layouts();

      // Leave SOP1 byte 3 uncompared
      note("sop_layouts: SOP1 with byte 3 uncompared");
      for (int port = 0; port < 4; port++) begin
        env.models[port].settings.sop_mask[1] = 32'h00FF_EFFF;
        env.models[port].settings.sop_flag_mask[1] = 4'b0111;
        env.configure(port);
      end
      env.cycles(20);
      in_word_layouts();
      dropped_layouts();
      for (int port = 0; port < 4; port++) void'(send_good(port, 0, $urandom_range(80, 16)));
      env.finish_checks();
      for (int port = 0; port < 4; port++) env.check_status(port, 4'h0, 1'b1);
    endtask

    // The column cases again with rx_clk 1% fast and a column about every
    // 100 words, so that every column is dropped. After a dropped column
    // only the first three bytes of the next word take part, so no compared
    // byte lies further.
    task dropped_layouts();
      bit [31:0] drops_before [4];
      bit [31:0] drops_after [4];
      int columns [4];
      int fast [4];
      int groups_done [4];
      rx_job job;

      note("sop_layouts: skip columns inside patterns at offsets 12 to 15, dropped at rx_clk 1% fast");
      for (int port = 0; port < 4; port++) begin
        fast[port] = new_gate();
        groups_done[port] = new_gate();
        columns[port] = 0;
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 4));
        end
        job = new(JOB_MARK);
        job.gate = fast[port];
        env.rx[port].jobs.push_back(job);
        env.rx[port].jobs.push_back(env.idle_job(16 * 200));
        for (int pattern = 0; pattern < 2; pattern++) begin
          for (int offset = 12; offset < 16; offset++) begin
            for (int gap = 0; gap < 4; gap++) begin
              if (last_compared(port, pattern, offset, gap) <= 18) begin
                send_layout(port, pattern, offset, gap, 1'b1);
                env.rx[port].jobs.push_back(env.idle_job(16 * 96));
                columns[port]++;
              end
            end
          end
        end
        job = new(JOB_MARK);
        job.gate = groups_done[port];
        env.rx[port].jobs.push_back(job);
        repeat (6) begin
          job = new(JOB_SKIP);
          env.rx[port].jobs.push_back(job);
          env.rx[port].jobs.push_back(env.idle_job(16 * 8));
        end
      end
      for (int port = 0; port < 4; port++) begin
        wait_gate(fast[port], 4000);
        env.set_ppm(port, 10000.0);
        env.axil.read(port_address(port, SKIP_DROPS), drops_before[port]);
      end

      // Count the drops of the columns inside patterns
      for (int port = 0; port < 4; port++) begin
        wait_gate(groups_done[port], 8000);
        env.axil.read(port_address(port, SKIP_DROPS), drops_after[port]);
        note($sformatf("sop_layouts: port %0d at +1%% dropped %0d skip columns while it sent the %0d inside patterns",
                       port, drops_after[port] - drops_before[port], columns[port]));
        if (drops_after[port] - drops_before[port] < columns[port]) begin
          bench_error($sformatf("sop_layouts: port %0d dropped too few columns to test the patterns after them", port));
        end
      end
      env.drain(4000);
      for (int port = 0; port < 4; port++) env.set_ppm(port, -300.0);
    endtask

    // Symbol inside the word or among the first four bytes of the next
    task in_word_layouts();
      for (int port = 0; port < 4; port++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          for (int offset = 0; offset < 16; offset++) begin
            for (int gap = 0; gap < 4; gap++) begin
              if (last_compared(port, pattern, offset, gap) <= 19) send_layout(port, pattern, offset, gap, 1'b0);
            end
          end
        end
      end
      env.drain(6000);
    endtask

    // Byte position of a pattern's last compared byte from the word start,
    // with a symbol after pattern byte gap - 1 (none for gap 0)
    function int last_compared(int port, int pattern, int offset, int gap);
      port_settings settings;
      int last;
      settings = env.models[port].settings;
      last = 0;
      for (int k = 0; k < 4; k++) begin
        if (settings.sop_mask[pattern][8*k +: 8] != 8'h00 || settings.sop_flag_mask[pattern][k]) last = k;
      end
      return offset + last + ((gap > 0 && gap <= last) ? 1 : 0);
    endfunction

    // One packet whose pattern starts at offset, with a symbol after pattern
    // byte gap - 1, and a skip column at the word boundary when column is set
    function void send_layout(int port, int pattern, int offset, int gap, bit column);
      expected_packet packet;
      rx_job job;
      rx_job rest;
      bit [7:0] code;
      packet = env.new_expected(port, pattern, $urandom_range(40, 20), 10);
      if (pattern == 1) begin
        packet.data[1][4] = !env.models[port].settings.sop_value[1][12];
        packet.compare[1] = 1'b1;
      end
      env.axis[port].push_packet(packet);
      job = env.offset_job(offset);
      job.idle_only = 1'b1;
      env.rx[port].jobs.push_back(job);
      job = loose_packet(port, pattern, packet);
      code = (offset + gap) % 2 ? env.models[port].settings.skip_code : env.models[port].settings.align_code;
      if (gap > 0) job.tokens.insert(gap, env.rx[port].fill_token(code));
      if (column) begin
        rest = new(JOB_RAW);
        while (job.tokens.size() > 16 - offset) rest.tokens.push_front(job.tokens.pop_back());
        env.rx[port].jobs.push_back(job);
        job = new(JOB_SKIP);
        env.rx[port].jobs.push_back(job);
        env.rx[port].jobs.push_back(rest);
      end else begin
        env.rx[port].jobs.push_back(job);
      end
      env.rx[port].jobs.push_back(env.idle_job(32));
    endfunction

    // Port 0 with each expected packet's first beat transferred d core
    // cycles after the rx_clk edge at which the packet's first word was at
    // the pins, d from -16 to +18, twice. SOP0 is the single control symbol
    // 0xFB, and packets of 1 to 40 bytes start at byte 0, 30 words apart.
    task start_late();
      note("start_late: port 0 at +300 ppm, lanes 0, 1 and 3 six words behind lane 2");
      for (int port = 0; port < 4; port++) begin
        env.set_ppm(port, 0.0);
        foreach (env.rx[port].skew[lane]) env.rx[port].skew[lane] = 0;
      end
      env.set_ppm(0, 300.0);
      env.rx[0].skew = '{6, 6, 0, 6};
      env.models[0].settings.sop_value[0] = 32'h0000_00FB;
      env.models[0].settings.sop_mask[0] = 32'h0000_00FF;
      env.models[0].settings.sop_flags[0] = 4'b0001;
      env.models[0].settings.sop_flag_mask[0] = 4'b0001;
      env.disable_pattern(0, 1);
      env.reset_all();
      env.bring_up(4'h1);

      // Count the skip-column spacing in stream words across every sweep,
      // idle between them included
      column_word = env.rx[0].next_index;
      note("start_late: each start finds the packet before it queued");
      start_sweep(2900, 1);
      note("start_late: each start finds the packet before it queued, and its bytes differ");
      start_sweep(2900, 2);
      env.check_status(0, 4'h0, 1'b1);
      note("start_late: each start finds the queue empty");
      start_sweep(2900, 0);
      env.check_status(0, 4'h0, 1'b1);

      note("start_late: port 0 at +100 ppm, no lane skew");
      env.enable(0, 1'b0);
      env.models[0].unlock();
      env.set_ppm(0, 100.0);
      foreach (env.rx[0].skew[lane]) env.rx[0].skew[lane] = 0;
      env.enable(0, 1'b1);
      env.cycles(30);
      env.lock(0);
      env.cycles(60);
      env.check_status(0, 4'h0, 1'b1);
      start_sweep(2900, 1);
      start_sweep(2900, 2);
      env.check_status(0, 4'h0, 1'b1);
      start_sweep(2900, 0);
      env.finish_checks();
      env.check_status(0, 4'h0, 1'b1);
    endtask

    // One packet for each d, twice. A start takes its expected packet when
    // the first beat was transferred by the edge that begins cycle E-3, E
    // being the read of the start's word, which is 3 to 5 cycles after the
    // edge of the pins, or 6 when a skip column is dropped. A beat
    // transferred by that edge is therefore in time, one transferred 3 or
    // more cycles after it is not, and the start then fails as unexpected
    // while the next packet, which repeats its bytes, takes it. The model
    // leaves open the starts with d from 0 to 2, and each start is then held
    // to the rule at the read that the probes place.
    task start_sweep(int column_interval, int mode);
      int word;
      int open_count;
      int slot_word [$];
      expected_packet slot_packet [$];
      realtime slot_present [$];
      expected_packet packet;
      expected_packet earlier;
      int holds;
      bit shifted;
      bit slot_early [$];
      bit slot_taken [$];
      int in_time_count;
      int missed_count;
      real read_low;
      real read_high;
      real read_cycles;
      int open_taken;
      realtime start_read;
      bit in_time;
      bit taken;
      packet_options options;
      rx_job job;
      realtime present;
      realtime limit;
      realtime target;
      realtime transfer;
      realtime read_time;
      int read_word;

      word = env.rx[0].next_index + 40;
      holds = env.reads.holds[0];
      open_count = 0;
      earlier = null;
      shifted = mode > 0;
      if (shifted) begin
        earlier = env.new_expected(0, 0, $urandom_range(40, 1), 10);
        env.axis[0].push_packet(earlier);
      end
      for (int round = 0; round < 2; round++) begin
        for (int d = -16; d <= 18; d++) begin
          packet = env.new_expected(0, 0, $urandom_range(40, 1), 10);
          packet.open_start = !shifted && d >= START_OPEN_FIRST && d <= START_OPEN_LAST;
          slot_word.push_back(word);
          slot_packet.push_back(mode == 1 ? earlier : packet);
          slot_early.push_back(!shifted && d > -7 && d <= START_OPEN_LAST);
          slot_taken.push_back(!shifted && d <= START_OPEN_LAST);

          // A skip column in the gap before the packet when one is due
          if (word + 30 - column_word >= column_interval) begin
            job = new(JOB_SKIP);
            env.rx[0].jobs.push_back(job);
            column_word = word;
          end
          if (shifted) begin
            push_at(word, mode == 1 ? earlier : packet);
            earlier = packet;
          end else begin
            push_at(word, packet);
            if (d > -7) push_at(word + 30, packet);
          end

          // A packet that may be in time goes to the model between the starts,
          // since the model judges the word before the beat is transferred
          if (slot_early[$]) begin
            while (env.rx[0].next_index < word - 12) env.cycles(1);
            env.models[0].push_expected(packet);
            if (packet.open_start) open_count++;
          end

          // Offer the first beat at the drive point before the planned edge
          present = env.rx[0].predicted_present(word);
          target = present + d * core_period;
          transfer = 0.1 * core_period + $ceil((target - 0.1 * core_period - 0.001) / core_period) * core_period;
          while ($realtime < transfer - core_period - 0.01) env.cycles(1);
          env.axis[0].push_packet(packet);
          slot_present.push_back(present);
          env.cycles(1);
          if (packet.accepted_beats == 0 || packet.accept_time[0] > transfer + 0.01) begin
            bench_error($sformatf("start_late: first beat of the packet at word %0d not taken at %0.1f ns",
                                  word, transfer));
          end

          // Report holds of the EB read, with the latest d
          if (env.reads.holds[0] != holds) begin
            note($sformatf("start_late: EB read held %0d cycles by word %0d, d %0d", env.reads.holds[0] - holds,
                           env.rx[0].next_index, d));
            holds = env.reads.holds[0];
          end
          word += (!shifted && d > -7) ? 60 : 30;
          if (d == 18) word += 30;
        end
      end
      if (shifted) push_at(word, earlier);
      env.drain(6000);

      // Each start was planned from the predicted edge of its word
      foreach (slot_word[i]) begin
        if (!env.rx[0].timing(slot_word[i], present, limit) || present > slot_present[i] + 0.01 ||
            present < slot_present[i] - 0.01) begin
          bench_error($sformatf("start_late: word %0d at the pins at %0.2f ns, planned for %0.2f ns",
                                slot_word[i], present, slot_present[i]));
        end
      end

      // A pass needs every beat written before the read of the word that
      // holds its first byte. The queue read takes four cycles and a beat is
      // readable three cycles after its write, so a beat written two or more
      // cycles after that read cannot be in the compare without a hold.
      foreach (slot_packet[i]) begin
        packet = slot_packet[i];
        if (packet.result == null || !packet.result.pass || !packet.open_start) continue;
        for (int beat = 0; beat < packet.beats(); beat++) begin
          read_word = slot_word[i] + beat;
          if (env.reads.read_word[0][read_word % 4096] != read_word) continue;
          read_time = env.reads.read_time[0][read_word % 4096];
          if (packet.accept_time[beat] >= read_time + 2.0 * core_period - 0.01) begin
            bench_error($sformatf("%s: passed with beat %0d written %0.0f cycles after the EB read of word %0d",
                                  packet.result.describe(), beat, (packet.accept_time[beat] - read_time) / core_period,
                                  read_word));
          end
        end
      end
      // A start that takes its packet has its first beat, and each later beat
      // follows a cycle after the one before, so no such start fails as late
      foreach (slot_packet[i]) begin
        packet = slot_packet[i];
        if (shifted || !slot_taken[i] || packet.result == null || packet.result.reason != LATE) continue;
        taken = 1'b1;
        for (int beat = 1; beat < packet.beats(); beat++) begin
          if (packet.accept_time[beat] > packet.accept_time[beat - 1] + core_period + 0.01) taken = 1'b0;
        end
        if (taken) begin
          bench_error($sformatf("%s: start at word %0d took its packet and failed as late, with every beat transferred in the cycle after the one before",
                                packet.result.describe(), slot_word[i]));
        end
      end

      // Hold each start with no packet ahead of its own to the rule at its read
      in_time_count = 0;
      missed_count = 0;
      read_low = 100.0;
      read_high = -100.0;
      open_taken = 0;
      foreach (slot_packet[i]) begin
        packet = slot_packet[i];
        read_word = slot_word[i];
        if (!probes_bound) break;
        if (env.reads.read_word[0][read_word % 4096] != read_word) begin
          bench_error($sformatf("start_late: no EB read of word %0d placed", read_word));
          continue;
        end
        start_read = env.reads.read_time[0][read_word % 4096];
        read_cycles = (start_read - slot_present[i]) / core_period;
        if (read_cycles < read_low) read_low = read_cycles;
        if (read_cycles > read_high) read_high = read_cycles;
        if (shifted) continue;
        in_time = packet.accept_time[0] <= start_read - 3.0 * core_period + 0.01;
        taken = slot_taken[i] && packet.result != null && packet.result.reason != UNEXPECTED;
        if (in_time) in_time_count++;
        else missed_count++;
        if (packet.open_start && taken) open_taken++;
        if (in_time && !taken) begin
          bench_error($sformatf("start_late: start at word %0d read at %0.1f ns, first beat transferred at %0.1f ns, %0.0f cycles before cycle E-3 began, in time, but the start failed as unexpected",
                                read_word, start_read, packet.accept_time[0],
                                (start_read - 3.0 * core_period - packet.accept_time[0]) / core_period));
        end
        if (!in_time && taken) begin
          bench_error($sformatf("start_late: start at word %0d read at %0.1f ns, first beat transferred at %0.1f ns, %0.0f cycles after cycle E-3 began, too late, but the start took the packet",
                                read_word, start_read, packet.accept_time[0],
                                (packet.accept_time[0] - (start_read - 3.0 * core_period)) / core_period));
        end
      end
      if (probes_bound) begin
        note($sformatf("start_late: %0d packets, start words read %0.2f to %0.2f cycles after the pins", slot_packet.size(),
                       read_low, read_high));
        if (!shifted) begin
          note($sformatf("start_late: %0d starts in time for their packet and %0d not, the %0d open in the model took %0d",
                         in_time_count, missed_count, open_count, open_taken));
        end
      end else begin
        note($sformatf("start_late: %0d packets, %0d open starts taken either way, since this build has no probe that places E",
                       slot_packet.size(), open_count));
      end
    endtask

    // A packet whose first byte is byte 0 of the given word
    function void push_at(int word, expected_packet packet);
      rx_job job;
      packet_options options;
      job = new(JOB_WAIT);
      job.word = word;
      env.rx[0].jobs.push_back(job);
      options = new();
      job = env.packet_job(0, 0, packet, options);
      job.ready_beats = 0;
      env.rx[0].jobs.push_back(job);
      env.rx[0].jobs.push_back(env.idle_job(16));
    endfunction

    // A write of LOST_RUN and a read of ID taken by the slave while
    // core_rst_n falls 200 ps before the cfg_clk edge at which the master,
    // through 0.4 ns of wire, still sees the readies high, and the same with
    // the pin falling 100 ps after the edge before
    task axil_reset();
      bit [31:0] value;
      note("axil_reset: core_rst_n falls around the handshake of an AXI4-Lite access");
      env.reset_all();
      env.cycles(30);
      for (int late = 1; late >= 0; late--) begin
        for (int is_write = 1; is_write >= 0; is_write--) begin
          env.axil.write(port_address(0, LOST_RUN), 32'h0);
          env.cycles(10);
          wired_access(is_write, late);
          env.cycles(60);
          if (is_write) begin
            env.axil.read(port_address(0, LOST_RUN), value);
            if (value != 32'h55) bench_error($sformatf("axil_reset: LOST_RUN reads %h after the write of 55", value));
          end
        end
      end
      env.check_model_errors();
    endtask

    // One access from a master that sees the slave through the wire, at
    // each cfg_clk edge, with a core_rst_n pulse of 10 ns placed around it.
    // The master also requires no response before its handshake and no
    // second one after it.
    task wired_access(bit is_write, bit late);
      int waited;
      bit taken;
      realtime handshake;
      string name;
      name = is_write ? "write of LOST_RUN" : "read of ID";
      while (env.axil.write_busy || env.axil.read_busy) env.cycles(1);
      env.axil.write_busy = 1'b1;
      env.axil.read_busy = 1'b1;

      // Offer at the drive point after cfg_clk edge X; the slave raises its
      // readies at X+1 and the master completes the handshake at X+2
      do env.core_drive_point(); while (!cfg_cycle_start);
      if (is_write) begin
        env.axil.aw_addr = port_address(0, LOST_RUN);
        env.axil.w_data = 32'h55;
        env.axil.w_strb = 4'hF;
        env.axil.aw_valid = 1'b1;
        env.axil.w_valid = 1'b1;
      end else begin
        env.axil.ar_addr = ID_ADDRESS;
        env.axil.ar_valid = 1'b1;
      end
      core_pulse_delay = core_edge_time - $realtime + (late ? 4.0 * core_period - 0.2 : 2.0 * core_period + 0.1);
      core_pulse_width = 10.0;
      -> core_pulse_event;
      note($sformatf("axil_reset: %s, core_rst_n falls at %0.1f ns", name, $realtime + core_pulse_delay));
      fork
        begin
          #(core_pulse_delay);
          for (int port = 0; port < 4; port++) env.models[port].reset();
        end
      join_none

      // Readies as the master sees them at each cfg_clk edge
      taken = 1'b0;
      for (waited = 0; waited < 150 && !taken; waited++) begin
        env.cfg_edge();
        taken = is_write ? (wire_awready && wire_wready) : wire_arready;
        if (wire_bvalid || wire_rvalid) bench_error($sformatf("axil_reset: %s answered before its handshake", name));
        if (late && waited == 1 && !(is_write ? pins.awready : pins.arready)) begin
          bench_error($sformatf("axil_reset: %s, ready not raised at the edge before the handshake", name));
        end
      end
      if (!taken) begin
        bench_error($sformatf("axil_reset: %s never taken in 300 ns", name));
      end
      handshake = $realtime;
      env.axil.drive_point();
      env.axil.aw_valid = 1'b0;
      env.axil.w_valid = 1'b0;
      env.axil.ar_valid = 1'b0;

      // Every handshake seen gets its response within 300 ns
      if (taken) begin
        taken = 1'b0;
        for (waited = 0; waited < 150 && !taken; waited++) begin
          env.cfg_edge();
          taken = is_write ? wire_bvalid : wire_rvalid;
        end
        if (!taken) begin
          bench_error($sformatf("axil_reset: %s taken at %0.1f ns, no %s within 300 ns", name, handshake,
                                is_write ? "bvalid" : "rvalid"));
        end else if (is_write && wire_bresp != OKAY) begin
          bench_error($sformatf("axil_reset: %s answered with bresp %b", name, wire_bresp));
        end else if (!is_write && (wire_rresp != OKAY || wire_rdata != ID_VALUE)) begin
          bench_error($sformatf("axil_reset: %s answered with rresp %b data %h", name, wire_rresp, wire_rdata));
        end else begin
          note($sformatf("axil_reset: %s taken at %0.1f ns, answered at %0.1f ns", name, handshake, $realtime));
        end

        // One response only
        repeat (40) begin
          env.cfg_edge();
          if (wire_bvalid || wire_rvalid) begin
            bench_error($sformatf("axil_reset: %s answered twice", name));
            break;
          end
        end
      end
      env.axil.write_busy = 1'b0;
      env.axil.read_busy = 1'b0;
    endtask

    // Full queues and start FIFOs, and packets longer than the queue
    task queues();
      int gate [2];
      rx_job job;
      expected_packet packet;
      expected_packet packets [$];
      packet_options options;
      int accepted;

      note("queues: 1-beat packets until TREADY falls, then drained");
      setup(-300.0, 300.0, 300.0, -300.0, 2);
      gate[0] = new_gate();
      gate[1] = new_gate();
      for (int port = 0; port < 2; port++) begin
        job = new(JOB_GATE);
        job.gate = gate[port];
        env.rx[port].jobs.push_back(job);
      end
      for (int i = 0; i < 24; i++) begin
        packet = env.new_expected(0, i % 2, $urandom_range(16, 5), 10);
        options = new();
        env.send(0, i % 2, packet, options);
      end
      for (int i = 0; i < 9; i++) begin
        packet = env.new_expected(1, i % 2, 256, 10);
        options = new();
        env.send(1, i % 2, packet, options);
      end
      env.cycles(200);
      // 16 starts in the top's FIFO and 4 taken ahead by the port
      if (env.axis[0].accepted != 20 || pins.tready[0]) begin
        bench_error($sformatf("port 0: %0d one-beat packets taken before TREADY fell, expected 20",
                              env.axis[0].accepted));
      end
      if (env.axis[1].accepted != 128 || pins.tready[1]) begin
        bench_error($sformatf("port 1: %0d beats taken before TREADY fell, expected 128", env.axis[1].accepted));
      end
      gates[gate[0]] = 1'b1;
      gates[gate[1]] = 1'b1;

      // Port 2: 200 beats and 129 beats written while they are received
      note("queues: packets of 200 and 129 beats");
      packet = env.new_expected(2, 0, 3200, 5);
      options = new();
      env.send(2, 0, packet, options);
      packet = env.new_expected(2, 1, 129 * 16 - 7, 5);
      options = new();
      options.mismatch.push_back(128 * 16 + 3);
      env.send(2, 1, packet, options);
      void'(send_good(2, 0, 40));

      // Port 3: a slow stream that often leaves the queue empty
      env.axis[3].valid_percent = 30;
      repeat (30) env.send_random(3, 4, 40, 10);
      env.drain(8000);
      env.axis[3].valid_percent = 100;
      for (int port = 0; port < 4; port++) begin
        if (!pins.tready[port]) bench_error($sformatf("port %0d: TREADY low with the queue drained", port));
      end
      env.finish_checks();
    endtask

    // Both ports of a log failing every packet at the shortest packet and
    // gap: log 0 fills up with no reads, log 1 is read during the traffic
    task fail_log();
      expected_packet packet;
      packet_options options;
      bit [31:0] value;
      bit [31:0] drops [4];

      note("fail_log: four ports failing every packet, log 1 read during the traffic");
      setup(300.0, -300.0, 300.0, -300.0, 2);
      for (int port = 0; port < 4; port++) begin
        env.rx[port].jobs.push_back(env.offset_job(0));
        for (int i = 0; i < (port < 2 ? 190 : 80); i++) begin
          packet = env.new_expected(port, 0, 16, 0);
          options = new();
          options.mismatch.push_back($urandom_range(15, 4));
          if (i % 7 == 3) options.mismatch.push_back($urandom_range(15, 4));
          env.send(port, 0, packet, options);
        end
      end

      // Log reads while the records arrive
      traffic_done = 1'b0;
      fork
        begin
          int entry;
          while (!traffic_done) begin
            entry = $urandom_range(159);
            env.log_read_interim(1, entry, $urandom_range(1));
            env.axil.read(LOG1_LEVEL_ADDRESS, value);
          end
        end
      join_none
      env.drain(6000);
      traffic_done = 1'b1;
      env.cycles(40);
      while (env.axil.read_busy) env.cycles(1);
      env.check_model_errors();
      for (int port = 0; port < 4; port++) env.check_counters(port);
      env.check_log(0, 1'b1);
      env.check_log(1, 1'b0);

      // Clear both logs and fill them again a little
      note("fail_log: clear both logs");
      env.axil.write(LOG_CTRL_ADDRESS, 32'h3);
      for (int port = 0; port < 4; port++) env.models[port].clear_log();
      env.cycles(10);
      check_register(LOG0_LEVEL_ADDRESS, 0);
      check_register(LOG1_LEVEL_ADDRESS, 0);
      check_register(log_address(0, 0, 0), 0);
      check_register(log_address(1, 5, 1), 0);
      for (int port = 0; port < 4; port++) env.axil.read(port_address(port, LOG_DROPS), drops[port]);
      for (int port = 0; port < 4; port++) repeat (6) env.send_random(port, 16, 60, 60);
      env.drain(3000);
      env.check_model_errors();
      for (int port = 0; port < 4; port++) env.check_counters(port);
      check_log_after_clear(0);
      check_log_after_clear(1);
      for (int port = 0; port < 4; port++) check_register(port_address(port, LOG_DROPS), drops[port]);
    endtask

    // Records after a clear start again at entry 0; drops stay counted
    task check_log_after_clear(int log);
      bit [31:0] level;
      bit [31:0] low;
      bit [31:0] high;
      int side;
      int cursor [2];
      packet_result expected;
      cursor = '{0, 0};
      env.axil.read(log == 0 ? LOG0_LEVEL_ADDRESS : LOG1_LEVEL_ADDRESS, level);
      if (level != env.models[2 * log].records.size() + env.models[2 * log + 1].records.size()) begin
        bench_error($sformatf("LOG%0d_LEVEL %0d after the clear, expected %0d", log, level,
                              env.models[2 * log].records.size() + env.models[2 * log + 1].records.size()));
      end
      for (int i = 0; i < int'(level) && i < LOG_ENTRIES; i++) begin
        env.axil.read(log_address(log, i, 0), low);
        env.axil.read(log_address(log, i, 1), high);
        side = high[31];
        if (cursor[side] >= env.models[2 * log + side].records.size()) begin
          bench_error($sformatf("log %0d entry %0d: %s is an extra record", log, i, record_text({high, low})));
          continue;
        end
        expected = env.models[2 * log + side].records[cursor[side]];
        cursor[side]++;
        if (!expected.record_matches({high[30:0], low})) begin
          bench_error($sformatf("log %0d entry %0d: %s, expected %s", log, i, record_text({high, low}),
                                expected.describe()));
        end
      end
    endtask
  endclass

endpackage
