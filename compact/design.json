{
  "top": "genk_ae",
  "files": [
    "build/power/src/rtl/ae_clock_gate.sv",
    "build/power/src/rtl/ae_sync.sv",
    "build/power/src/rtl/ae_reset_sync.sv",
    "build/power/src/rtl/ae_sram_wide.sv",
    "build/power/src/rtl/ae_sram_narrow.sv",
    "build/power/src/rtl/ae_capture.sv",
    "build/power/src/rtl/ae_reader.sv",
    "build/power/src/rtl/ae_errgen.sv",
    "build/power/src/rtl/ae_corr_column.sv",
    "build/power/src/rtl/ae_corr_array.sv",
    "build/power/src/rtl/ae_timing_corr.sv",
    "build/power/src/rtl/ae_metric.sv",
    "build/power/src/rtl/ae_clamp_event.sv",
    "build/power/src/rtl/ae_update.sv",
    "build/power/src/rtl/ae_coef_store.sv",
    "build/power/src/rtl/ae_tap_port.sv",
    "build/power/src/rtl/ae_saturated.sv",
    "build/power/src/rtl/ae_regs.sv",
    "build/power/src/rtl/ae_apb_bridge.sv",
    "build/power/src/rtl/ae_passthru.sv",
    "build/power/src/rtl/genk_ae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.857,
      "target_ns": 0.857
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
      "build/power/src/tb/genk_ae_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pause/src/tests/cases"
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
      "+test=random +seed=1",
      "+test=saturated +then=pause"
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
    "config": "compact/config.mk",
    "sdc": [
      "constraints/genk_ae_112g_func.sdc"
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
