{
  "top": "glaze_pfc",
  "files": [
    "rtl/glaze_pkg.sv",
    "rtl/glaze_clock_gate.sv",
    "rtl/glaze_sync.sv",
    "rtl/glaze_reset_sync.sv",
    "rtl/glaze_sram_tag.sv",
    "rtl/glaze_sram_data.sv",
    "rtl/glaze_sram_stream.sv",
    "rtl/glaze_tag_pipe.sv",
    "rtl/glaze_data_array.sv",
    "rtl/glaze_olt.sv",
    "rtl/glaze_waiters.sv",
    "rtl/glaze_fill.sv",
    "rtl/glaze_stream.sv",
    "rtl/glaze_issue.sv",
    "rtl/glaze_rsp_queue.sv",
    "rtl/glaze_apb_regs.sv",
    "rtl/glaze_cdc.sv",
    "rtl/glaze_pfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "glaze_pfc_tb",
    "files": [
      "tb/glaze_pfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=latency +seed=2",
      "+test=workload +seed=3",
      "+test=fence +seed=4",
      "+test=backpressure +seed=5",
      "+test=collide +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=apb +seed=10",
      "+test=stress +seed=11",
      "+test=forward +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/glaze_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/glaze_pfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
