// Reset synchronizers and core reset tree

module pcu_reset_ctrl (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_pin_n,
  input  logic       cfg_rst_pin_n,

  // core_clk tree, three registers after the synchronizer at every leaf,
  // the last of them inside the partition for port_rst_n
  output logic [3:0] port_rst_n,
  output logic [3:0] queue_rst_n,
  output logic [3:0] queue_early_rst_n,
  output logic [1:0] log_rst_n,
  output logic       bridge_rst_n,

  // core reset as the register block sees it
  output logic       core_alive,

  // cfg_clk reset
  output logic       cfg_rst_n
);

  logic core_pin_sync_n;
  logic west_rst_n;
  logic east_rst_n;
  logic alive_q;
  logic [3:0] queue_region_n;
  logic [1:0] log_region_n;
  logic bridge_region_n;

  // synchronize the core reset once
  pcu_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_pin_n),
    .rst_n     (core_pin_sync_n)
  );

  // Mark every register of the tree to keep. They all load the same value,
  // and synthesis would otherwise merge them into one flop that drives the
  // whole strip.

  // distribute to each half of the strip
  (* keep *) always_ff @(posedge core_clk) west_rst_n <= core_pin_sync_n;
  (* keep *) always_ff @(posedge core_clk) east_rst_n <= core_pin_sync_n;

  // distribute to each region
  (* keep *) always_ff @(posedge core_clk) port_rst_n[0] <= west_rst_n;
  (* keep *) always_ff @(posedge core_clk) port_rst_n[1] <= west_rst_n;
  (* keep *) always_ff @(posedge core_clk) port_rst_n[2] <= east_rst_n;
  (* keep *) always_ff @(posedge core_clk) port_rst_n[3] <= east_rst_n;
  (* keep *) always_ff @(posedge core_clk) queue_region_n[0] <= west_rst_n;
  (* keep *) always_ff @(posedge core_clk) queue_region_n[1] <= west_rst_n;
  (* keep *) always_ff @(posedge core_clk) queue_region_n[2] <= east_rst_n;
  (* keep *) always_ff @(posedge core_clk) queue_region_n[3] <= east_rst_n;
  (* keep *) always_ff @(posedge core_clk) log_region_n[0] <= west_rst_n;
  (* keep *) always_ff @(posedge core_clk) log_region_n[1] <= east_rst_n;
  (* keep *) always_ff @(posedge core_clk) bridge_region_n <= west_rst_n;

  // Add one stage in the top's own regions, because each partition registers
  // its core_rst_n once more at its edge. Every core_clk flop at both levels
  // then leaves reset in the same cycle.
  (* keep *) always_ff @(posedge core_clk) queue_rst_n <= queue_region_n;
  (* keep *) always_ff @(posedge core_clk) log_rst_n <= log_region_n;
  (* keep *) always_ff @(posedge core_clk) bridge_rst_n <= bridge_region_n;

  // Show each intake the reset while it is still in the stages ahead of
  // queue_rst_n, so that its TREADY stays low from the synchronizer on.
  assign queue_early_rst_n[0] = core_pin_sync_n & west_rst_n & queue_region_n[0];
  assign queue_early_rst_n[1] = core_pin_sync_n & west_rst_n & queue_region_n[1];
  assign queue_early_rst_n[2] = core_pin_sync_n & east_rst_n & queue_region_n[2];
  assign queue_early_rst_n[3] = core_pin_sync_n & east_rst_n & queue_region_n[3];

  // Hold core_alive low for at least two core cycles, so that a core reset
  // of a single cycle is still seen at a cfg_clk edge.
  always_ff @(posedge core_clk) begin
    alive_q <= core_pin_sync_n & bridge_rst_n;
  end

  assign core_alive = alive_q & core_pin_sync_n & bridge_rst_n;

  // synchronize the register reset
  pcu_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_pin_n),
    .rst_n     (cfg_rst_n)
  );

endmodule
