{
  "top": "ucf",
  "files": [
    "rtl/ucf_pkg.sv",
    "rtl/ucf_sync.sv",
    "rtl/ucf_reset_sync.sv",
    "rtl/ucf_clock_gate.sv",
    "rtl/ucf_sram_256x128.sv",
    "rtl/ucf_sram_256x64.sv",
    "rtl/ucf_rf_64x64.sv",
    "rtl/ucf_match.sv",
    "rtl/ucf_select.sv",
    "rtl/ucf_window.sv",
    "rtl/ucf_pack.sv",
    "rtl/ucf_fill_path.sv",
    "rtl/ucf_fill_queue.sv",
    "rtl/ucf_replace.sv",
    "rtl/ucf_fill_write.sv",
    "rtl/ucf_tag_array.sv",
    "rtl/ucf_data_array.sv",
    "rtl/ucf_lookup.sv",
    "rtl/ucf_counters.sv",
    "rtl/ucf_apb.sv",
    "rtl/ucf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "ucf_tb",
    "files": [
      "tb/ucf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fusion",
      "+test=branches",
      "+test=workload",
      "+test=fullqueue",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=sweep",
      "+test=apb",
      "+test=replacement",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ucf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ucf_func.sdc"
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