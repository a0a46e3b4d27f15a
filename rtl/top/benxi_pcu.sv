// Benxi-PCU top level

module benxi_pcu (
  // clocks
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,

  // resets, asynchronous, active low
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  // PHY receive data, one port per rx clock
  input  logic [127:0] phy_data0,
  input  logic [15:0]  phy_ctrl0,
  input  logic [127:0] phy_data1,
  input  logic [15:0]  phy_ctrl1,
  input  logic [127:0] phy_data2,
  input  logic [15:0]  phy_ctrl2,
  input  logic [127:0] phy_data3,
  input  logic [15:0]  phy_ctrl3,

  // expected-packet streams
  input  logic         axis0_tvalid,
  output logic         axis0_tready,
  input  logic [127:0] axis0_tdata,
  input  logic [20:0]  axis0_tuser,
  input  logic         axis0_tlast,
  input  logic         axis1_tvalid,
  output logic         axis1_tready,
  input  logic [127:0] axis1_tdata,
  input  logic [20:0]  axis1_tuser,
  input  logic         axis1_tlast,
  input  logic         axis2_tvalid,
  output logic         axis2_tready,
  input  logic [127:0] axis2_tdata,
  input  logic [20:0]  axis2_tuser,
  input  logic         axis2_tlast,
  input  logic         axis3_tvalid,
  output logic         axis3_tready,
  input  logic [127:0] axis3_tdata,
  input  logic [20:0]  axis3_tuser,
  input  logic         axis3_tlast,

  // pass and fail flags to the sequencer
  output logic [3:0]   flag_pass,
  output logic [3:0]   flag_fail,

  // register interface on cfg_clk
  input  logic [12:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [12:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // scan
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // resets
  logic [3:0]         port_rst_n;
  logic [3:0]         queue_rst_n;
  logic [3:0]         queue_early_rst_n;
  logic [1:0]         log_rst_n;
  logic               bridge_rst_n;
  logic               core_alive;
  logic               cfg_rst_sync_n;

  // expected-packet streams by port
  logic [3:0]         axis_tvalid;
  logic [3:0]         axis_tready;
  logic [3:0][127:0]  axis_tdata;
  logic [3:0][20:0]   axis_tuser;
  logic [3:0]         axis_tlast;

  // intake to queue
  logic [3:0]         beat_valid;
  logic [3:0][6:0]    beat_addr;
  logic [3:0][127:0]  beat_data;
  logic [3:0][15:0]   beat_mask;
  logic [3:0][4:0]    beat_count;
  logic [3:0]         beat_last;
  logic [3:0][7:0]    write_ptr;

  // partition boundary
  logic [3:0]         xq_start_valid;
  logic [3:0][7:0]    xq_start_ptr;
  logic [3:0]         xq_start_ready;
  logic [3:0]         xq_rd_en;
  logic [3:0][7:0]    xq_rd_ptr;
  logic [3:0]         xq_rd_ok;
  logic [3:0][127:0]  xq_rd_data;
  logic [3:0][15:0]   xq_rd_mask;
  logic [3:0][4:0]    xq_rd_count;
  logic [3:0]         xq_rd_last;
  logic [3:0][7:0]    xq_release_ptr;
  logic [3:0]         config_enable;
  logic [3:0]         config_clear;
  logic [3:0][7:0]    config_idle_code;
  logic [3:0][7:0]    config_skip_code;
  logic [3:0][7:0]    config_align_code;
  logic [3:0][35:0]   config_sop0_value;
  logic [3:0][35:0]   config_sop0_mask;
  logic [3:0][35:0]   config_sop1_value;
  logic [3:0][35:0]   config_sop1_mask;
  logic [3:0][7:0]    config_lost_run;
  logic [3:0][31:0]   status_pass_count;
  logic [3:0][31:0]   status_fail_count;
  logic [3:0][15:0]   status_skip_drops;
  logic [3:0][3:0]    status_overflow;
  logic [3:0]         status_locked;
  logic [3:0]         status_rx_reset;
  logic [3:0][85:0]   status_port;
  logic [3:0][85:0]   status_west;
  logic [3:0]         fail_valid;
  logic [3:0][62:0]   fail_record;

  // registers on cfg_clk
  logic               write_en;
  logic [12:2]        write_addr;
  logic [31:0]        write_data;
  logic [3:0]         write_strb;
  logic [12:2]        read_addr;
  logic [31:0]        read_data;
  logic [3:0]         reg_enable;
  logic [3:0]         reg_clear;
  logic [3:0][7:0]    reg_idle_code;
  logic [3:0][7:0]    reg_skip_code;
  logic [3:0][7:0]    reg_align_code;
  logic [3:0][35:0]   reg_sop0_value;
  logic [3:0][35:0]   reg_sop0_mask;
  logic [3:0][35:0]   reg_sop1_value;
  logic [3:0][35:0]   reg_sop1_mask;
  logic [3:0][7:0]    reg_lost_run;
  logic [1:0]         reg_log_clear;

  // fail logs and their bridge
  logic               log_request;
  logic               log_done;
  logic [31:0]        log_data;
  logic [1:0]         log_rd_valid;
  logic [7:0]         log_rd_entry;
  logic               log_rd_upper;
  logic [1:0]         log_clear;
  logic [1:0]         log_rsp_valid;
  logic [1:0][31:0]   log_rsp_data;
  logic [1:0][8:0]    log_level;
  logic [3:0][15:0]   log_drops;
  logic [8:0]         log1_level_west;
  logic [15:0]        log1_drops_even_west;
  logic [15:0]        log1_drops_odd_west;

  // scan segments of the partitions, in row order
  logic [4:0]         port_scan_out0;
  logic [4:0]         port_scan_out1;
  logic [4:0]         port_scan_out2;

  // The last partition's chains and the cfg_clk chain input are joined to
  // the top segment when the netlist is stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]         port_scan_out3;
  logic               cfg_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cfg_scan_in = scan_in[5];
  assign scan_out    = 6'd0;

  // reset synchronizers and tree
  pcu_reset_ctrl u_reset (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_pin_n    (core_rst_n),
    .cfg_rst_pin_n     (cfg_rst_n),
    .port_rst_n        (port_rst_n),
    .queue_rst_n       (queue_rst_n),
    .queue_early_rst_n (queue_early_rst_n),
    .log_rst_n         (log_rst_n),
    .bridge_rst_n      (bridge_rst_n),
    .core_alive        (core_alive),
    .cfg_rst_n         (cfg_rst_sync_n)
  );

  // gather the streams by port
  assign axis_tvalid  = {axis3_tvalid, axis2_tvalid, axis1_tvalid, axis0_tvalid};
  assign axis_tdata   = {axis3_tdata, axis2_tdata, axis1_tdata, axis0_tdata};
  assign axis_tuser   = {axis3_tuser, axis2_tuser, axis1_tuser, axis0_tuser};
  assign axis_tlast   = {axis3_tlast, axis2_tlast, axis1_tlast, axis0_tlast};
  assign axis0_tready = axis_tready[0];
  assign axis1_tready = axis_tready[1];
  assign axis2_tready = axis_tready[2];
  assign axis3_tready = axis_tready[3];

  // port 0: intake, queue and register copies
  pcu_stream_intake u_intake0 (
    .clk         (core_clk),
    .rst_n       (queue_rst_n[0]),
    .early_rst_n (queue_early_rst_n[0]),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .axis_tvalid (axis_tvalid[0]),
    .axis_tready (axis_tready[0]),
    .axis_tdata  (axis_tdata[0]),
    .axis_tuser  (axis_tuser[0]),
    .axis_tlast  (axis_tlast[0]),
    .beat_valid  (beat_valid[0]),
    .beat_addr   (beat_addr[0]),
    .beat_data   (beat_data[0]),
    .beat_mask   (beat_mask[0]),
    .beat_count  (beat_count[0]),
    .beat_last   (beat_last[0]),
    .write_ptr   (write_ptr[0]),
    .start_valid (xq_start_valid[0]),
    .start_ptr   (xq_start_ptr[0]),
    .start_ready (xq_start_ready[0]),
    .release_ptr (xq_release_ptr[0])
  );

  pcu_queue u_queue0 (
    .clk        (core_clk),
    .rst_n      (queue_rst_n[0]),
    .beat_valid (beat_valid[0]),
    .beat_addr  (beat_addr[0]),
    .beat_data  (beat_data[0]),
    .beat_mask  (beat_mask[0]),
    .beat_count (beat_count[0]),
    .beat_last  (beat_last[0]),
    .write_ptr  (write_ptr[0]),
    .rd_en      (xq_rd_en[0]),
    .rd_ptr     (xq_rd_ptr[0]),
    .rd_ok      (xq_rd_ok[0]),
    .rd_data    (xq_rd_data[0]),
    .rd_mask    (xq_rd_mask[0]),
    .rd_count   (xq_rd_count[0]),
    .rd_last    (xq_rd_last[0])
  );

  pcu_port_config #(
    .HOPS (1)
  ) u_config0 (
    .clk               (core_clk),
    .rst_n             (queue_rst_n[0]),
    .reg_enable        (reg_enable[0]),
    .reg_clear         (reg_clear[0]),
    .reg_idle_code     (reg_idle_code[0]),
    .reg_skip_code     (reg_skip_code[0]),
    .reg_align_code    (reg_align_code[0]),
    .reg_sop0_value    (reg_sop0_value[0]),
    .reg_sop0_mask     (reg_sop0_mask[0]),
    .reg_sop1_value    (reg_sop1_value[0]),
    .reg_sop1_mask     (reg_sop1_mask[0]),
    .reg_lost_run      (reg_lost_run[0]),
    .config_enable     (config_enable[0]),
    .config_clear      (config_clear[0]),
    .config_idle_code  (config_idle_code[0]),
    .config_skip_code  (config_skip_code[0]),
    .config_align_code (config_align_code[0]),
    .config_sop0_value (config_sop0_value[0]),
    .config_sop0_mask  (config_sop0_mask[0]),
    .config_sop1_value (config_sop1_value[0]),
    .config_sop1_mask  (config_sop1_mask[0]),
    .config_lost_run   (config_lost_run[0]),
    .status_in         (status_port[0]),
    .status_out        (status_west[0])
  );

  assign status_port[0] = {status_pass_count[0],
                            status_fail_count[0],
                            status_skip_drops[0],
                            status_rx_reset[0],
                            status_locked[0],
                            status_overflow[0]};

  // port 1: intake, queue and register copies
  pcu_stream_intake u_intake1 (
    .clk         (core_clk),
    .rst_n       (queue_rst_n[1]),
    .early_rst_n (queue_early_rst_n[1]),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .axis_tvalid (axis_tvalid[1]),
    .axis_tready (axis_tready[1]),
    .axis_tdata  (axis_tdata[1]),
    .axis_tuser  (axis_tuser[1]),
    .axis_tlast  (axis_tlast[1]),
    .beat_valid  (beat_valid[1]),
    .beat_addr   (beat_addr[1]),
    .beat_data   (beat_data[1]),
    .beat_mask   (beat_mask[1]),
    .beat_count  (beat_count[1]),
    .beat_last   (beat_last[1]),
    .write_ptr   (write_ptr[1]),
    .start_valid (xq_start_valid[1]),
    .start_ptr   (xq_start_ptr[1]),
    .start_ready (xq_start_ready[1]),
    .release_ptr (xq_release_ptr[1])
  );

  pcu_queue u_queue1 (
    .clk        (core_clk),
    .rst_n      (queue_rst_n[1]),
    .beat_valid (beat_valid[1]),
    .beat_addr  (beat_addr[1]),
    .beat_data  (beat_data[1]),
    .beat_mask  (beat_mask[1]),
    .beat_count (beat_count[1]),
    .beat_last  (beat_last[1]),
    .write_ptr  (write_ptr[1]),
    .rd_en      (xq_rd_en[1]),
    .rd_ptr     (xq_rd_ptr[1]),
    .rd_ok      (xq_rd_ok[1]),
    .rd_data    (xq_rd_data[1]),
    .rd_mask    (xq_rd_mask[1]),
    .rd_count   (xq_rd_count[1]),
    .rd_last    (xq_rd_last[1])
  );

  pcu_port_config #(
    .HOPS (2)
  ) u_config1 (
    .clk               (core_clk),
    .rst_n             (queue_rst_n[1]),
    .reg_enable        (reg_enable[1]),
    .reg_clear         (reg_clear[1]),
    .reg_idle_code     (reg_idle_code[1]),
    .reg_skip_code     (reg_skip_code[1]),
    .reg_align_code    (reg_align_code[1]),
    .reg_sop0_value    (reg_sop0_value[1]),
    .reg_sop0_mask     (reg_sop0_mask[1]),
    .reg_sop1_value    (reg_sop1_value[1]),
    .reg_sop1_mask     (reg_sop1_mask[1]),
    .reg_lost_run      (reg_lost_run[1]),
    .config_enable     (config_enable[1]),
    .config_clear      (config_clear[1]),
    .config_idle_code  (config_idle_code[1]),
    .config_skip_code  (config_skip_code[1]),
    .config_align_code (config_align_code[1]),
    .config_sop0_value (config_sop0_value[1]),
    .config_sop0_mask  (config_sop0_mask[1]),
    .config_sop1_value (config_sop1_value[1]),
    .config_sop1_mask  (config_sop1_mask[1]),
    .config_lost_run   (config_lost_run[1]),
    .status_in         (status_port[1]),
    .status_out        (status_west[1])
  );

  assign status_port[1] = {status_pass_count[1],
                            status_fail_count[1],
                            status_skip_drops[1],
                            status_rx_reset[1],
                            status_locked[1],
                            status_overflow[1]};

  // port 2: intake, queue and register copies
  pcu_stream_intake u_intake2 (
    .clk         (core_clk),
    .rst_n       (queue_rst_n[2]),
    .early_rst_n (queue_early_rst_n[2]),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .axis_tvalid (axis_tvalid[2]),
    .axis_tready (axis_tready[2]),
    .axis_tdata  (axis_tdata[2]),
    .axis_tuser  (axis_tuser[2]),
    .axis_tlast  (axis_tlast[2]),
    .beat_valid  (beat_valid[2]),
    .beat_addr   (beat_addr[2]),
    .beat_data   (beat_data[2]),
    .beat_mask   (beat_mask[2]),
    .beat_count  (beat_count[2]),
    .beat_last   (beat_last[2]),
    .write_ptr   (write_ptr[2]),
    .start_valid (xq_start_valid[2]),
    .start_ptr   (xq_start_ptr[2]),
    .start_ready (xq_start_ready[2]),
    .release_ptr (xq_release_ptr[2])
  );

  pcu_queue u_queue2 (
    .clk        (core_clk),
    .rst_n      (queue_rst_n[2]),
    .beat_valid (beat_valid[2]),
    .beat_addr  (beat_addr[2]),
    .beat_data  (beat_data[2]),
    .beat_mask  (beat_mask[2]),
    .beat_count (beat_count[2]),
    .beat_last  (beat_last[2]),
    .write_ptr  (write_ptr[2]),
    .rd_en      (xq_rd_en[2]),
    .rd_ptr     (xq_rd_ptr[2]),
    .rd_ok      (xq_rd_ok[2]),
    .rd_data    (xq_rd_data[2]),
    .rd_mask    (xq_rd_mask[2]),
    .rd_count   (xq_rd_count[2]),
    .rd_last    (xq_rd_last[2])
  );

  pcu_port_config #(
    .HOPS (2)
  ) u_config2 (
    .clk               (core_clk),
    .rst_n             (queue_rst_n[2]),
    .reg_enable        (reg_enable[2]),
    .reg_clear         (reg_clear[2]),
    .reg_idle_code     (reg_idle_code[2]),
    .reg_skip_code     (reg_skip_code[2]),
    .reg_align_code    (reg_align_code[2]),
    .reg_sop0_value    (reg_sop0_value[2]),
    .reg_sop0_mask     (reg_sop0_mask[2]),
    .reg_sop1_value    (reg_sop1_value[2]),
    .reg_sop1_mask     (reg_sop1_mask[2]),
    .reg_lost_run      (reg_lost_run[2]),
    .config_enable     (config_enable[2]),
    .config_clear      (config_clear[2]),
    .config_idle_code  (config_idle_code[2]),
    .config_skip_code  (config_skip_code[2]),
    .config_align_code (config_align_code[2]),
    .config_sop0_value (config_sop0_value[2]),
    .config_sop0_mask  (config_sop0_mask[2]),
    .config_sop1_value (config_sop1_value[2]),
    .config_sop1_mask  (config_sop1_mask[2]),
    .config_lost_run   (config_lost_run[2]),
    .status_in         (status_port[2]),
    .status_out        (status_west[2])
  );

  assign status_port[2] = {status_pass_count[2],
                            status_fail_count[2],
                            status_skip_drops[2],
                            status_rx_reset[2],
                            status_locked[2],
                            status_overflow[2]};

  // port 3: intake, queue and register copies
  pcu_stream_intake u_intake3 (
    .clk         (core_clk),
    .rst_n       (queue_rst_n[3]),
    .early_rst_n (queue_early_rst_n[3]),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .axis_tvalid (axis_tvalid[3]),
    .axis_tready (axis_tready[3]),
    .axis_tdata  (axis_tdata[3]),
    .axis_tuser  (axis_tuser[3]),
    .axis_tlast  (axis_tlast[3]),
    .beat_valid  (beat_valid[3]),
    .beat_addr   (beat_addr[3]),
    .beat_data   (beat_data[3]),
    .beat_mask   (beat_mask[3]),
    .beat_count  (beat_count[3]),
    .beat_last   (beat_last[3]),
    .write_ptr   (write_ptr[3]),
    .start_valid (xq_start_valid[3]),
    .start_ptr   (xq_start_ptr[3]),
    .start_ready (xq_start_ready[3]),
    .release_ptr (xq_release_ptr[3])
  );

  pcu_queue u_queue3 (
    .clk        (core_clk),
    .rst_n      (queue_rst_n[3]),
    .beat_valid (beat_valid[3]),
    .beat_addr  (beat_addr[3]),
    .beat_data  (beat_data[3]),
    .beat_mask  (beat_mask[3]),
    .beat_count (beat_count[3]),
    .beat_last  (beat_last[3]),
    .write_ptr  (write_ptr[3]),
    .rd_en      (xq_rd_en[3]),
    .rd_ptr     (xq_rd_ptr[3]),
    .rd_ok      (xq_rd_ok[3]),
    .rd_data    (xq_rd_data[3]),
    .rd_mask    (xq_rd_mask[3]),
    .rd_count   (xq_rd_count[3]),
    .rd_last    (xq_rd_last[3])
  );

  pcu_port_config #(
    .HOPS (3)
  ) u_config3 (
    .clk               (core_clk),
    .rst_n             (queue_rst_n[3]),
    .reg_enable        (reg_enable[3]),
    .reg_clear         (reg_clear[3]),
    .reg_idle_code     (reg_idle_code[3]),
    .reg_skip_code     (reg_skip_code[3]),
    .reg_align_code    (reg_align_code[3]),
    .reg_sop0_value    (reg_sop0_value[3]),
    .reg_sop0_mask     (reg_sop0_mask[3]),
    .reg_sop1_value    (reg_sop1_value[3]),
    .reg_sop1_mask     (reg_sop1_mask[3]),
    .reg_lost_run      (reg_lost_run[3]),
    .config_enable     (config_enable[3]),
    .config_clear      (config_clear[3]),
    .config_idle_code  (config_idle_code[3]),
    .config_skip_code  (config_skip_code[3]),
    .config_align_code (config_align_code[3]),
    .config_sop0_value (config_sop0_value[3]),
    .config_sop0_mask  (config_sop0_mask[3]),
    .config_sop1_value (config_sop1_value[3]),
    .config_sop1_mask  (config_sop1_mask[3]),
    .config_lost_run   (config_lost_run[3]),
    .status_in         (status_port[3]),
    .status_out        (status_west[3])
  );

  assign status_port[3] = {status_pass_count[3],
                            status_fail_count[3],
                            status_skip_drops[3],
                            status_rx_reset[3],
                            status_locked[3],
                            status_overflow[3]};

  // partition 0
  pcu_port u_port0 (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk0),
    .core_rst_n        (port_rst_n[0]),
    .rx_rst_n          (rx_rst_n0),
    .phy_data          (phy_data0),
    .phy_ctrl          (phy_ctrl0),
    .xq_start_valid    (xq_start_valid[0]),
    .xq_start_ptr      (xq_start_ptr[0]),
    .xq_start_ready    (xq_start_ready[0]),
    .xq_rd_en          (xq_rd_en[0]),
    .xq_rd_ptr         (xq_rd_ptr[0]),
    .xq_rd_ok          (xq_rd_ok[0]),
    .xq_rd_data        (xq_rd_data[0]),
    .xq_rd_mask        (xq_rd_mask[0]),
    .xq_rd_count       (xq_rd_count[0]),
    .xq_rd_last        (xq_rd_last[0]),
    .xq_release_ptr    (xq_release_ptr[0]),
    .config_enable     (config_enable[0]),
    .config_clear      (config_clear[0]),
    .config_idle_code  (config_idle_code[0]),
    .config_skip_code  (config_skip_code[0]),
    .config_align_code (config_align_code[0]),
    .config_sop0_value (config_sop0_value[0]),
    .config_sop0_mask  (config_sop0_mask[0]),
    .config_sop1_value (config_sop1_value[0]),
    .config_sop1_mask  (config_sop1_mask[0]),
    .config_lost_run   (config_lost_run[0]),
    .status_pass_count (status_pass_count[0]),
    .status_fail_count (status_fail_count[0]),
    .status_skip_drops (status_skip_drops[0]),
    .status_overflow   (status_overflow[0]),
    .status_locked     (status_locked[0]),
    .status_rx_reset   (status_rx_reset[0]),
    .fail_valid        (fail_valid[0]),
    .fail_record       (fail_record[0]),
    .flag_pass         (flag_pass[0]),
    .flag_fail         (flag_fail[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:0]),
    .scan_out          (port_scan_out0)
  );

  // partition 1
  pcu_port u_port1 (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk1),
    .core_rst_n        (port_rst_n[1]),
    .rx_rst_n          (rx_rst_n1),
    .phy_data          (phy_data1),
    .phy_ctrl          (phy_ctrl1),
    .xq_start_valid    (xq_start_valid[1]),
    .xq_start_ptr      (xq_start_ptr[1]),
    .xq_start_ready    (xq_start_ready[1]),
    .xq_rd_en          (xq_rd_en[1]),
    .xq_rd_ptr         (xq_rd_ptr[1]),
    .xq_rd_ok          (xq_rd_ok[1]),
    .xq_rd_data        (xq_rd_data[1]),
    .xq_rd_mask        (xq_rd_mask[1]),
    .xq_rd_count       (xq_rd_count[1]),
    .xq_rd_last        (xq_rd_last[1]),
    .xq_release_ptr    (xq_release_ptr[1]),
    .config_enable     (config_enable[1]),
    .config_clear      (config_clear[1]),
    .config_idle_code  (config_idle_code[1]),
    .config_skip_code  (config_skip_code[1]),
    .config_align_code (config_align_code[1]),
    .config_sop0_value (config_sop0_value[1]),
    .config_sop0_mask  (config_sop0_mask[1]),
    .config_sop1_value (config_sop1_value[1]),
    .config_sop1_mask  (config_sop1_mask[1]),
    .config_lost_run   (config_lost_run[1]),
    .status_pass_count (status_pass_count[1]),
    .status_fail_count (status_fail_count[1]),
    .status_skip_drops (status_skip_drops[1]),
    .status_overflow   (status_overflow[1]),
    .status_locked     (status_locked[1]),
    .status_rx_reset   (status_rx_reset[1]),
    .fail_valid        (fail_valid[1]),
    .fail_record       (fail_record[1]),
    .flag_pass         (flag_pass[1]),
    .flag_fail         (flag_fail[1]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_out0),
    .scan_out          (port_scan_out1)
  );

  // partition 2
  pcu_port u_port2 (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk2),
    .core_rst_n        (port_rst_n[2]),
    .rx_rst_n          (rx_rst_n2),
    .phy_data          (phy_data2),
    .phy_ctrl          (phy_ctrl2),
    .xq_start_valid    (xq_start_valid[2]),
    .xq_start_ptr      (xq_start_ptr[2]),
    .xq_start_ready    (xq_start_ready[2]),
    .xq_rd_en          (xq_rd_en[2]),
    .xq_rd_ptr         (xq_rd_ptr[2]),
    .xq_rd_ok          (xq_rd_ok[2]),
    .xq_rd_data        (xq_rd_data[2]),
    .xq_rd_mask        (xq_rd_mask[2]),
    .xq_rd_count       (xq_rd_count[2]),
    .xq_rd_last        (xq_rd_last[2]),
    .xq_release_ptr    (xq_release_ptr[2]),
    .config_enable     (config_enable[2]),
    .config_clear      (config_clear[2]),
    .config_idle_code  (config_idle_code[2]),
    .config_skip_code  (config_skip_code[2]),
    .config_align_code (config_align_code[2]),
    .config_sop0_value (config_sop0_value[2]),
    .config_sop0_mask  (config_sop0_mask[2]),
    .config_sop1_value (config_sop1_value[2]),
    .config_sop1_mask  (config_sop1_mask[2]),
    .config_lost_run   (config_lost_run[2]),
    .status_pass_count (status_pass_count[2]),
    .status_fail_count (status_fail_count[2]),
    .status_skip_drops (status_skip_drops[2]),
    .status_overflow   (status_overflow[2]),
    .status_locked     (status_locked[2]),
    .status_rx_reset   (status_rx_reset[2]),
    .fail_valid        (fail_valid[2]),
    .fail_record       (fail_record[2]),
    .flag_pass         (flag_pass[2]),
    .flag_fail         (flag_fail[2]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_out1),
    .scan_out          (port_scan_out2)
  );

  // partition 3
  pcu_port u_port3 (
    .core_clk          (core_clk),
    .rx_clk            (rx_clk3),
    .core_rst_n        (port_rst_n[3]),
    .rx_rst_n          (rx_rst_n3),
    .phy_data          (phy_data3),
    .phy_ctrl          (phy_ctrl3),
    .xq_start_valid    (xq_start_valid[3]),
    .xq_start_ptr      (xq_start_ptr[3]),
    .xq_start_ready    (xq_start_ready[3]),
    .xq_rd_en          (xq_rd_en[3]),
    .xq_rd_ptr         (xq_rd_ptr[3]),
    .xq_rd_ok          (xq_rd_ok[3]),
    .xq_rd_data        (xq_rd_data[3]),
    .xq_rd_mask        (xq_rd_mask[3]),
    .xq_rd_count       (xq_rd_count[3]),
    .xq_rd_last        (xq_rd_last[3]),
    .xq_release_ptr    (xq_release_ptr[3]),
    .config_enable     (config_enable[3]),
    .config_clear      (config_clear[3]),
    .config_idle_code  (config_idle_code[3]),
    .config_skip_code  (config_skip_code[3]),
    .config_align_code (config_align_code[3]),
    .config_sop0_value (config_sop0_value[3]),
    .config_sop0_mask  (config_sop0_mask[3]),
    .config_sop1_value (config_sop1_value[3]),
    .config_sop1_mask  (config_sop1_mask[3]),
    .config_lost_run   (config_lost_run[3]),
    .status_pass_count (status_pass_count[3]),
    .status_fail_count (status_fail_count[3]),
    .status_skip_drops (status_skip_drops[3]),
    .status_overflow   (status_overflow[3]),
    .status_locked     (status_locked[3]),
    .status_rx_reset   (status_rx_reset[3]),
    .fail_valid        (fail_valid[3]),
    .fail_record       (fail_record[3]),
    .flag_pass         (flag_pass[3]),
    .flag_fail         (flag_fail[3]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_out2),
    .scan_out          (port_scan_out3)
  );

  // fail log 0, ports 0 and 1
  pcu_fail_log u_log0 (
    .clk              (core_clk),
    .rst_n            (log_rst_n[0]),
    .scan_en          (scan_en),
    .fail_valid       (fail_valid[1:0]),
    .fail_record_even (fail_record[0]),
    .fail_record_odd  (fail_record[1]),
    .port_clear       (config_clear[1:0]),
    .log_clear        (log_clear[0]),
    .rd_valid         (log_rd_valid[0]),
    .rd_entry         (log_rd_entry),
    .rd_upper         (log_rd_upper),
    .rsp_valid        (log_rsp_valid[0]),
    .rsp_data         (log_rsp_data[0]),
    .level            (log_level[0]),
    .drops_even       (log_drops[0]),
    .drops_odd        (log_drops[1])
  );

  // fail log 1, ports 2 and 3
  pcu_fail_log u_log1 (
    .clk              (core_clk),
    .rst_n            (log_rst_n[1]),
    .scan_en          (scan_en),
    .fail_valid       (fail_valid[3:2]),
    .fail_record_even (fail_record[2]),
    .fail_record_odd  (fail_record[3]),
    .port_clear       (config_clear[3:2]),
    .log_clear        (log_clear[1]),
    .rd_valid         (log_rd_valid[1]),
    .rd_entry         (log_rd_entry),
    .rd_upper         (log_rd_upper),
    .rsp_valid        (log_rsp_valid[1]),
    .rsp_data         (log_rsp_data[1]),
    .level            (log_level[1]),
    .drops_even       (log_drops[2]),
    .drops_odd        (log_drops[3])
  );

  // core-side link from the registers to the logs
  pcu_log_bridge u_bridge (
    .clk               (core_clk),
    .rst_n             (bridge_rst_n),
    .read_request      (log_request),
    .read_log          (read_addr[11]),
    .read_entry        (read_addr[10:3]),
    .read_upper        (read_addr[2]),
    .clear_request     (reg_log_clear),
    .read_done         (log_done),
    .read_data         (log_data),
    .log_rd_valid      (log_rd_valid),
    .log_rd_entry      (log_rd_entry),
    .log_rd_upper      (log_rd_upper),
    .log_clear         (log_clear),
    .log_rsp_valid     (log_rsp_valid),
    .log0_rsp_data     (log_rsp_data[0]),
    .log1_rsp_data     (log_rsp_data[1]),
    .log1_level        (log_level[1]),
    .log1_drops_even   (log_drops[2]),
    .log1_drops_odd    (log_drops[3]),
    .log1_level_q      (log1_level_west),
    .log1_drops_even_q (log1_drops_even_west),
    .log1_drops_odd_q  (log1_drops_odd_west)
  );

  // AXI4-Lite slave and registers at the west end
  pcu_axil_slave u_axil (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_rst_pin_n   (cfg_rst_n),
    .core_alive      (core_alive),
    .core_ready      (bridge_rst_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .write_en        (write_en),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strb      (write_strb),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .log_request     (log_request),
    .log_done        (log_done),
    .log_data        (log_data)
  );

  pcu_registers u_registers (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_sync_n),
    .scan_en     (scan_en),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_strb  (write_strb),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .port_enable (reg_enable),
    .port_clear  (reg_clear),
    .idle_code   (reg_idle_code),
    .skip_code   (reg_skip_code),
    .align_code  (reg_align_code),
    .sop0_value  (reg_sop0_value),
    .sop0_mask   (reg_sop0_mask),
    .sop1_value  (reg_sop1_value),
    .sop1_mask   (reg_sop1_mask),
    .lost_run    (reg_lost_run),
    .log_clear   (reg_log_clear),
    .port_status (status_west),
    .log_drops   ({log1_drops_odd_west, log1_drops_even_west, log_drops[1], log_drops[0]}),
    .log_level   ({log1_level_west, log_level[0]})
  );

endmodule
