{
  "top": "enfield_dls",
  "files": [
    "rtl/dls_sram.sv",
    "rtl/dls_clock_gate.sv",
    "rtl/dls_sync.sv",
    "rtl/dls_reset_sync.sv",
    "rtl/dls_regs.sv",
    "rtl/dls_ring_node.sv",
    "rtl/dls_recip.sv",
    "rtl/dls_cand_list.sv",
    "rtl/dls_lane.sv",
    "rtl/dls_grant.sv",
    "rtl/dls_slot_ctrl.sv",
    "rtl/dls_ingest.sv",
    "rtl/dls_thr_update.sv",
    "rtl/dls_sequencer.sv",
    "rtl/enfield_dls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "enfield_dls_tb",
    "files": [
      "tb/enfield_dls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=directed",
      "+case=rtx",
      "+case=overrun",
      "+case=table",
      "+case=tlast",
      "+case=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_crossing",
      "+test=ring",
      "+test=slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dls_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/enfield_dls_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
