{
  "top": "benxi_pcu",
  "files": [
    "rtl/lib/pcu_clock_gate.sv",
    "rtl/lib/pcu_log_ram.sv",
    "rtl/lib/pcu_queue_ram.sv",
    "rtl/lib/pcu_reset_sync.sv",
    "rtl/lib/pcu_sync.sv",
    "rtl/port/pcu_aligner.sv",
    "rtl/port/pcu_classify.sv",
    "rtl/port/pcu_compact.sv",
    "rtl/port/pcu_compare.sv",
    "rtl/port/pcu_eb_read.sv",
    "rtl/port/pcu_eb_store.sv",
    "rtl/port/pcu_eb_write.sv",
    "rtl/port/pcu_port.sv",
    "rtl/port/pcu_result.sv",
    "rtl/port/pcu_sop_search.sv",
    "rtl/port/pcu_tracker.sv",
    "rtl/top/benxi_pcu.sv",
    "rtl/top/pcu_axil_slave.sv",
    "rtl/top/pcu_fail_log.sv",
    "rtl/top/pcu_log_bridge.sv",
    "rtl/top/pcu_port_config.sv",
    "rtl/top/pcu_queue.sv",
    "rtl/top/pcu_record_fifo.sv",
    "rtl/top/pcu_reg_field.sv",
    "rtl/top/pcu_registers.sv",
    "rtl/top/pcu_reset_ctrl.sv",
    "rtl/top/pcu_stream_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_benxi_pcu",
    "files": [
      "model/pcu_model_pkg.sv",
      "tb/pcu_bench_pkg.sv",
      "tb/pcu_test_pkg.sv",
      "tb/tb_benxi_pcu.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core,reset_pulse,axil_reset",
      "+test=reset_cfg",
      "+test=reset_rx",
      "+test=skew_ppm",
      "+test=sop_offsets",
      "+test=packet_ends,lost_holds,kept_run_holds",
      "+test=queues",
      "+test=fail_log",
      "+test=sop_fill,sop_layouts",
      "+test=start_late,start_burst,lost_start_burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pcu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/benxi_pcu/config.mk",
    "sdc": [
      "constraints/benxi_pcu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
