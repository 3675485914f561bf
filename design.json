{
  "top": "tourmaline_bfe",
  "files": [
    "rtl/common/bfe_clock_gate.sv",
    "rtl/common/bfe_clock_mux.sv",
    "rtl/common/bfe_reset_sync.sv",
    "rtl/common/bfe_sync2.sv",
    "rtl/lane/bfe_ebuf_read.sv",
    "rtl/lane/bfe_ebuf_store.sv",
    "rtl/lane/bfe_ebuf_write.sv",
    "rtl/lane/bfe_lane.sv",
    "rtl/lane/bfe_lane_frontend.sv",
    "rtl/lane/bfe_mac_array.sv",
    "rtl/lane/bfe_mac_control.sv",
    "rtl/lane/bfe_mac_unit.sv",
    "rtl/lane/bfe_psum_output.sv",
    "rtl/lane/bfe_rx_align.sv",
    "rtl/lane/bfe_rx_descramble.sv",
    "rtl/lane/bfe_tone_register.sv",
    "rtl/top/bfe_accum_sram.sv",
    "rtl/top/bfe_adder_tree.sv",
    "rtl/top/bfe_axil_slave.sv",
    "rtl/top/bfe_clock_reset.sv",
    "rtl/top/bfe_column.sv",
    "rtl/top/bfe_combiner.sv",
    "rtl/top/bfe_ctrl_start_tag.sv",
    "rtl/top/bfe_dp_tag_delay.sv",
    "rtl/top/bfe_formatter.sv",
    "rtl/top/bfe_occasion_map.sv",
    "rtl/top/bfe_registers.sv",
    "rtl/top/bfe_release.sv",
    "rtl/top/bfe_weight_sram.sv",
    "rtl/top/tourmaline_bfe.sv"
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
      "period_ns": 10,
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
      "tb/bfe_tb_pkg.sv",
      "tb/tourmaline_bfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew +seed=1",
      "+test=resets +seed=4",
      "+test=reset_cycles +seed=5",
      "+test=corners",
      "+test=map",
      "+test=strobe",
      "+test=lanes",
      "+test=axi",
      "+test=flush",
      "+test=scan",
      "+test=prach_loss"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "bfe_lane"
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
