{
  "top": "enfield_dls",
  "files": [
    "build/low_power/src/rtl/dls_sram.sv",
    "build/low_power/src/rtl/dls_clock_gate.sv",
    "build/low_power/src/rtl/dls_sync.sv",
    "build/low_power/src/rtl/dls_reset_sync.sv",
    "build/low_power/src/rtl/dls_regs.sv",
    "build/low_power/src/rtl/dls_ring_node.sv",
    "build/low_power/src/rtl/dls_recip.sv",
    "build/low_power/src/rtl/dls_cand_list.sv",
    "build/low_power/src/rtl/dls_lane.sv",
    "build/low_power/src/rtl/dls_grant.sv",
    "build/low_power/src/rtl/dls_slot_ctrl.sv",
    "build/low_power/src/rtl/dls_ingest.sv",
    "build/low_power/src/rtl/dls_thr_update.sv",
    "build/low_power/src/rtl/dls_sequencer.sv",
    "build/low_power/src/rtl/enfield_dls.sv"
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
      "build/low_power_fast/src/tb/enfield_dls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+cases=directed,rtx,overrun",
      "+cases=table,tlast,backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_crossing",
      "+test=ring",
      "+test=slots",
      "+cases=eco/shift,compact_eco/meet",
      "+cases=eco/reset,compact_eco/alert",
      "+test=avg_shift",
      "+test=shift_edge"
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
