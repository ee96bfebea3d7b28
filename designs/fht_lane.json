{
  "top": "fht_lane",
  "files": [
    "rtl/fht_pkg.sv",
    "rtl/fht_clock_gate.sv",
    "rtl/fht_sram_sp.sv",
    "rtl/fht_sram_rf.sv",
    "rtl/fht_lane_regs.sv",
    "rtl/fht_sched.sv",
    "rtl/fht_profile.sv",
    "rtl/fht_tx_skid.sv",
    "rtl/fht_player.sv",
    "rtl/fht_txtime.sv",
    "rtl/fht_rx_parser.sv",
    "rtl/fht_seqchk.sv",
    "rtl/fht_compare.sv",
    "rtl/fht_latency.sv",
    "rtl/fht_lane.sv"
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
    "top": "fht_lane_tb",
    "files": [
      "tb/fht_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tready +seed=1",
      "+test=tready +seed=2",
      "+test=profile",
      "+test=sequence",
      "+test=vlan",
      "+test=table",
      "+test=regs",
      "+test=badfcs",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fht_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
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
