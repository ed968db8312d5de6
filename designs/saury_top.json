{
  "top": "saury_top",
  "files": [
    "rtl/saury_pkg.sv",
    "rtl/saury_slice_accept.sv",
    "rtl/saury_slice_burst.sv",
    "rtl/saury_slice_decoder.sv",
    "rtl/saury_slice_header_cache.sv",
    "rtl/saury_slice_miss_tracker.sv",
    "rtl/saury_slice_queue.sv",
    "rtl/saury_slice_replay_queue.sv",
    "rtl/saury_slice_walker.sv",
    "rtl/saury_slice.sv",
    "rtl/saury_sram_256x64.sv",
    "rtl/saury_rf_128x64.sv",
    "rtl/saury_clock_gate.sv",
    "rtl/saury_ahb_core.sv",
    "rtl/saury_ahb_slave.sv",
    "rtl/saury_ar_merge.sv",
    "rtl/saury_counters.sv",
    "rtl/saury_fill_return.sv",
    "rtl/saury_ingress.sv",
    "rtl/saury_queue.sv",
    "rtl/saury_regfile.sv",
    "rtl/saury_reset_sync.sv",
    "rtl/saury_skid.sv",
    "rtl/saury_sync.sv",
    "rtl/saury_xbar.sv",
    "rtl/saury_xbar_slice.sv",
    "rtl/saury_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saury_tb",
    "files": [
      "tb/saury_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_replay",
      "+test=backpressure +seed=1",
      "+test=fill_errors",
      "+test=illegal",
      "+test=commit_traffic",
      "+test=core_reset,core_reset_fall",
      "+test=fabric_reset",
      "+test=registers",
      "+test=full_tracker",
      "+test=reference",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saury_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "saury_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/saury_top_func.sdc"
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
