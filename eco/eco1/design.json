{
  "top": "rxdsp",
  "files": [
    "build/eco1/src/rtl/rxdsp_pkg.sv",
    "build/eco1/src/rtl/rxdsp_clock_gate.sv",
    "build/eco1/src/rtl/rxdsp_sync.sv",
    "build/eco1/src/rtl/rxdsp_reset_sync.sv",
    "build/eco1/src/rtl/rxdsp_sram.sv",
    "build/eco1/src/rtl/rxdsp_adc_front.sv",
    "build/eco1/src/rtl/rxdsp_echo.sv",
    "build/eco1/src/rtl/rxdsp_ffe.sv",
    "build/eco1/src/rtl/rxdsp_dfe.sv",
    "build/eco1/src/rtl/rxdsp_timing.sv",
    "build/eco1/src/rtl/rxdsp_demap.sv",
    "build/eco1/src/rtl/rxdsp_capture.sv",
    "build/eco1/src/rtl/rxdsp_mse.sv",
    "build/eco1/src/rtl/rxdsp_regs_dsp.sv",
    "build/eco1/src/rtl/rxdsp_regs.sv",
    "build/eco1/src/rtl/rxdsp.sv"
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
      "build/eco1/src/tb/rxdsp_model.sv",
      "build/eco1/src/tb/rxdsp_tb.sv"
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
