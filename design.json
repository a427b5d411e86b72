{
  "top": "pie",
  "files": [
    "rtl/pie_sync.sv",
    "rtl/pie_reset_sync.sv",
    "rtl/pie_clock_gate.sv",
    "rtl/pie_sram_1p_256x128.sv",
    "rtl/pie_sram_2c_64x64.sv",
    "rtl/pie_time_of_day.sv",
    "rtl/pie_tap_ingress.sv",
    "rtl/pie_elastic_buffer.sv",
    "rtl/pie_release.sv",
    "rtl/pie_release_time.sv",
    "rtl/pie_crossbar.sv",
    "rtl/pie_join_compare.sv",
    "rtl/pie_join_bank.sv",
    "rtl/pie_record_builder.sv",
    "rtl/pie_regs.sv",
    "rtl/pie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "tap0_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "tap1_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "tap2_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "tap3_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap0_rst_n",
      "active": "low"
    },
    {
      "port": "tap1_rst_n",
      "active": "low"
    },
    {
      "port": "tap2_rst_n",
      "active": "low"
    },
    {
      "port": "tap3_rst_n",
      "active": "low"
    },
    {
      "port": "mgmt_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "pie_tb",
    "files": [
      "model/pie_model_pkg.sv",
      "tb/pie_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=flush",
      "+test=offsets",
      "+test=registers",
      "+test=reset_all",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_tap",
      "+test=stall",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pie_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
