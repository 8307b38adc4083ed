{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/rxdsp_clock_gate.sv",
    "rtl/rxdsp_sync.sv",
    "rtl/rxdsp_reset_sync.sv",
    "rtl/rxdsp_sram.sv",
    "rtl/rxdsp_adc_front.sv",
    "rtl/rxdsp_echo.sv",
    "rtl/rxdsp_ffe.sv",
    "rtl/rxdsp_dfe.sv",
    "rtl/rxdsp_timing.sv",
    "rtl/rxdsp_demap.sv",
    "rtl/rxdsp_capture.sv",
    "rtl/rxdsp_mse.sv",
    "rtl/rxdsp_regs_dsp.sv",
    "rtl/rxdsp_regs.sv",
    "rtl/rxdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_model.sv",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=echo",
      "+test=config",
      "+test=preset",
      "+test=dsp_reset",
      "+test=capture",
      "+test=framing",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=cases",
      "+test=mse_window",
      "+test=mse_rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxdsp.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rs_bits_per_cycle",
    "claimed": 9.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
