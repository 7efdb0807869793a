{
  "top": "creek_mse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_block.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/lane_ingress.sv",
    "rtl/signature_hash.sv",
    "rtl/stream_state.sv",
    "rtl/dedup_filter.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/line_allocator.sv",
    "rtl/coalescer_write_buffer.sv",
    "rtl/coalescer_slot_queue.sv",
    "rtl/coalescer_close_queue.sv",
    "rtl/coalescer_drain.sv",
    "rtl/coalescer.sv",
    "rtl/batcher_intake.sv",
    "rtl/batcher_store.sv",
    "rtl/batcher_age.sv",
    "rtl/row_batcher.sv",
    "rtl/egress.sv",
    "rtl/ctrl_ahb.sv",
    "rtl/ctrl_handshake.sv",
    "rtl/ctrl_mc_regs.sv",
    "rtl/ctrl_counters.sv",
    "rtl/ctrl_flush.sv",
    "rtl/ctrl_regs.sv",
    "rtl/creek_mse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "creek_mse_tb",
    "files": [
      "model/creek_mse_model.sv",
      "tb/creek_mse_scoreboard.sv",
      "tb/creek_mse_gate_watch.sv",
      "tb/creek_mse_tb_if.sv",
      "tb/creek_mse_tests.sv",
      "tb/creek_mse_lane_driver.sv",
      "tb/creek_mse_write_monitor.sv",
      "tb/creek_mse_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=contention",
      "+test=throttle",
      "+test=flush",
      "+test=ecc",
      "+test=pool",
      "+test=ahb",
      "+test=reset_lane",
      "+test=reset_mc",
      "+test=reset_ahb",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/creek_mse_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "model/macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "model/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "model/macros/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/creek_mse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
