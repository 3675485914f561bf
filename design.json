{
  "top": "tourmaline_bfe",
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
      "port": "rx_clk0",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk1",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk2",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk3",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk4",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk5",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk6",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "rx_clk7",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tourmaline_bfe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}