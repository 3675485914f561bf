{
  "top": "bfe_lane",
  "files": [
    "rtl/common/bfe_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tourmaline_bfe_tb",
    "files": [
      "model/bfe_model_pkg.sv",
      "tb/tourmaline_bfe_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew +seed=1",
      "+test=skew +seed=2",
      "+test=skew +seed=3",
      "+test=resets +seed=4",
      "+test=reset_cycles +seed=5",
      "+test=corners",
      "+test=map",
      "+test=strobe",
      "+test=lanes",
      "+test=axi"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}