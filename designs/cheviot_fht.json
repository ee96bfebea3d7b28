{
  "top": "cheviot_fht",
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
    "rtl/fht_lane.sv",
    "rtl/fht_hist.sv",
    "rtl/fht_flowcnt.sv",
    "rtl/fht_stats_regs.sv",
    "rtl/fht_stats.sv",
    "rtl/fht_reset.sv",
    "rtl/fht_tod.sv",
    "rtl/fht_cfg_decoder.sv",
    "rtl/fht_mbist_ctrl.sv",
    "rtl/cheviot_fht.sv"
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
    "top": "cheviot_fht_tb",
    "files": [
      "tb/cheviot_fht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cfgpkt",
      "+test=mbist",
      "+test=mbist +fht_fault=u_lane2.u_table +fault_bit=16",
      "+test=mbist +fht_fault=u_rxcopy1 +fault_mask=00208208",
      "+test=mbist +fht_fault=u_flowcnt +fault_mask=f0000000",
      "+test=tod",
      "+test=reset",
      "+test=clear",
      "+test=bistreset",
      "+test=bistidle",
      "+test=clearidle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fht_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fht_lane",
    "fht_stats"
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
