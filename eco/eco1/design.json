{
  "top": "equalizer",
  "files": [
    "build/eco1/source/rtl/common/*.sv",
    "build/eco1/source/rtl/carrier/*.sv",
    "build/eco1/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.273,
      "target_ns": 7.273
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "equalizer_tb",
    "files": [
      "build/eco1/source/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_shift",
      "+test=gaps",
      "+test=reset",
      "+test=port_reset",
      "+test=error_taps",
      "+test=transfer",
      "+test=step",
      "+test=saturation",
      "+test=loads",
      "+test=register_map",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/source/model/equalizer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "carrier_equalizer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/equalizer/config.mk",
    "sdc": [
      "flow/constraints/equalizer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Optimized Coefficient Update Processor for High-Throughput Adaptive Equalizers"
    ]
  }
}
