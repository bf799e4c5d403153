{
  "top": "gru_top",
  "files": [
    "rtl/gru_sync.sv",
    "rtl/gru_clock_gate.sv",
    "rtl/gru_sram_256x128.sv",
    "rtl/gru_fp32_add.sv",
    "rtl/gru_beat_input.sv",
    "rtl/gru_product.sv",
    "rtl/gru_segment_tree.sv",
    "rtl/gru_acc_bank.sv",
    "rtl/gru_drain_engine.sv",
    "rtl/gru_dense_stage.sv",
    "rtl/gru_slice.sv",
    "rtl/gru_reset_sync.sv",
    "rtl/gru_cdc_handshake.sv",
    "rtl/gru_apb_regs.sv",
    "rtl/gru_return_xbar.sv",
    "rtl/gru_drain_arbiter.sv",
    "rtl/gru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gru_top_tb",
    "files": [
      "tb/gru_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/fp32_vectors.txt"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=mixed",
      "+test=drain",
      "+test=heads",
      "+test=apb",
      "+test=dense",
      "+test=resets",
      "+test=crossing",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gru_model.py",
  "macros": [
    "fakeram_256x128",
    "gru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gru_top/config.mk",
    "sdc": [
      "constraints/gru_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
