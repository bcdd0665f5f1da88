{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_sram_256x128.sv",
    "rtl/rob_sram_256x64.sv",
    "rtl/rob_rf_128x64.sv",
    "rtl/rob_rf_64x64.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_secded_enc.sv",
    "rtl/rob_secded_dec.sv",
    "rtl/rob_cell_store.sv",
    "rtl/rob_free_list.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_ingress.sv",
    "rtl/rob_egress.sv",
    "rtl/rob_config.sv",
    "rtl/rob_admit.sv",
    "rtl/rob_tracker.sv",
    "rtl/rob_order.sv",
    "rtl/rob_deliver.sv",
    "rtl/rob_fl_queue.sv",
    "rtl/rob_bank_shadow.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=admit",
      "+test=beats",
      "+test=abort",
      "+test=ecc",
      "+test=backpressure",
      "+test=banks",
      "+test=reset",
      "+test=tags",
      "+test=queue",
      "+test=staging"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rob_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rob_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/config.mk",
    "sdc": [
      "constraints/rob_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_both_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
