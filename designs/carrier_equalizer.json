{
  "top": "carrier_equalizer",
  "files": [
    "rtl/common/*.sv",
    "rtl/carrier/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.273,
      "target_ns": 7.273
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "equalizer_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_carrier0",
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
  "model": "model/equalizer_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/carrier_equalizer/config.mk",
    "sdc": [
      "flow/constraints/carrier_equalizer.func.sdc"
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
