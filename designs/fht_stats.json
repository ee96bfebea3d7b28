{
  "top": "fht_stats",
  "files": [
    "rtl/fht_pkg.sv",
    "rtl/fht_clock_gate.sv",
    "rtl/fht_sram_rf.sv",
    "rtl/fht_hist.sv",
    "rtl/fht_flowcnt.sv",
    "rtl/fht_stats_regs.sv",
    "rtl/fht_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fht_stats_tb",
    "files": [
      "tb/fht_stats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/stats"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=access",
      "+test=saturation",
      "+test=reset",
      "+test=bist",
      "+test=bist +fht_fault=u_flowcnt1 +fault_flag=5",
      "+test=bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fht_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
