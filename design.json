{
  "top": "genk_ae",
  "files": [
    "rtl/ae_clock_gate.sv",
    "rtl/ae_sync.sv",
    "rtl/ae_reset_sync.sv",
    "rtl/ae_sram_wide.sv",
    "rtl/ae_sram_narrow.sv",
    "rtl/ae_capture.sv",
    "rtl/ae_reader.sv",
    "rtl/ae_errgen.sv",
    "rtl/ae_corr_column.sv",
    "rtl/ae_corr_array.sv",
    "rtl/ae_timing_corr.sv",
    "rtl/ae_metric.sv",
    "rtl/ae_update.sv",
    "rtl/ae_coef_store.sv",
    "rtl/ae_tap_port.sv",
    "rtl/ae_regs.sv",
    "rtl/ae_apb_bridge.sv",
    "rtl/ae_passthru.sv",
    "rtl/genk_ae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "genk_ae_tb",
    "files": [
      "tb/genk_ae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=same_lane",
      "+test=backpressure",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=short_reset",
      "+test=framing",
      "+test=stalled_tap",
      "+test=req_gap",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/genk_ae_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/genk_ae_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
