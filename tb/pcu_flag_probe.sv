// Fail-flag latency probes

`timescale 1ns/1fs

module pcu_flag_probe (
  input logic [3:0]        read_pass,
  input logic [3:0]        read_take,
  input logic [3:0]        read_locked,
  input logic [3:0]        read_hold,
  input logic [3:0][127:0] read_data,
  input logic [3:0][15:0]  read_ctrl,
  input logic [3:0]        port_flag_pass,
  input logic [3:0]        port_flag_fail,
  input logic [3:0]        flag_pass,
  input logic [3:0]        flag_fail
);

  import pcu_bench_pkg::*;

  initial probes_bound = 1'b1;

  // A read that takes the skip column behind its word puts the next read two words on
  bit [3:0] column_taken = '0;

  // Sample with the pins, three quarters into each core_clk cycle
  always @(sample_event) begin
    for (int port = 0; port < 4; port++) begin
      read_log.sample(port, $realtime - 0.75 * core_period, read_pass[port],
                      read_pass[port] && column_taken[port], read_locked[port], read_hold[port],
                      read_data[port], read_ctrl[port]);
      if (!read_locked[port]) begin
        column_taken[port] = 1'b0;
      end else if (read_pass[port]) begin
        column_taken[port] = read_take[port];
      end
    end

    // Check that the top adds no register between partition and pin
    if (port_flag_pass != flag_pass || port_flag_fail != flag_fail) begin
      bench_error($sformatf("flag pins pass %b fail %b, partition flags pass %b fail %b",
                            flag_pass, flag_fail, port_flag_pass, port_flag_fail));
    end
  end

endmodule

// Each port's E1 read decision and its C2 flags, from the RTL hierarchy
bind benxi_pcu pcu_flag_probe u_flag_probe (
  .read_pass      ({u_port3.u_eb_read.pass, u_port2.u_eb_read.pass,
                    u_port1.u_eb_read.pass, u_port0.u_eb_read.pass}),
  .read_take      ({u_port3.u_eb_read.lane_move[0] == 2'd2, u_port2.u_eb_read.lane_move[0] == 2'd2,
                    u_port1.u_eb_read.lane_move[0] == 2'd2, u_port0.u_eb_read.lane_move[0] == 2'd2}),
  .read_locked    ({u_port3.u_eb_read.locked, u_port2.u_eb_read.locked,
                    u_port1.u_eb_read.locked, u_port0.u_eb_read.locked}),
  .read_hold      ({u_port3.u_eb_read.hold, u_port2.u_eb_read.hold,
                    u_port1.u_eb_read.hold, u_port0.u_eb_read.hold}),
  .read_data      ({u_port3.u_eb_read.read_data, u_port2.u_eb_read.read_data,
                    u_port1.u_eb_read.read_data, u_port0.u_eb_read.read_data}),
  .read_ctrl      ({u_port3.u_eb_read.read_ctrl, u_port2.u_eb_read.read_ctrl,
                    u_port1.u_eb_read.read_ctrl, u_port0.u_eb_read.read_ctrl}),
  .port_flag_pass ({u_port3.flag_pass, u_port2.flag_pass, u_port1.flag_pass, u_port0.flag_pass}),
  .port_flag_fail ({u_port3.flag_fail, u_port2.flag_fail, u_port1.flag_fail, u_port0.flag_fail}),
  .flag_pass      (flag_pass),
  .flag_fail      (flag_fail)
);
