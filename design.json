{
  "top": "fqv_slice",
  "files": [
    "rtl/fqv_sram_256x128.sv",
    "rtl/fqv_sram_256x32.sv",
    "rtl/fqv_sram_64x256.sv",
    "rtl/fqv_clock_gate.sv",
    "rtl/fqv_sync.sv",
    "rtl/fqv_reset_sync.sv",
    "rtl/fqv_round_constants.sv",
    "rtl/fqv_fold_constants.sv",
    "rtl/fqv_mod_add.sv",
    "rtl/fqv_mod_sub.sv",
    "rtl/fqv_mod_half.sv",
    "rtl/fqv_to_mont.sv",
    "rtl/fqv_from_mont.sv",
    "rtl/fqv_mont_lane.sv",
    "rtl/fqv_engine_csa.sv",
    "rtl/fqv_engine_reduce.sv",
    "rtl/fqv_linear_external.sv",
    "rtl/fqv_linear_internal.sv",
    "rtl/fqv_engine_linear.sv",
    "rtl/fqv_engine_bank.sv",
    "rtl/fqv_perm_engine.sv",
    "rtl/fqv_chain_scheduler.sv",
    "rtl/fqv_fold.sv",
    "rtl/fqv_compare.sv",
    "rtl/fqv_ingest_skid.sv",
    "rtl/fqv_ingest_ring.sv",
    "rtl/fqv_ingest.sv",
    "rtl/fqv_query_slot.sv",
    "rtl/fqv_apb_regs.sv",
    "rtl/fqv_cdc.sv",
    "rtl/fqv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "fqv_slice_tb",
    "files": [
      "tb/fqv_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corrupt",
      "+test=corrupt +ready=random +gaps=1 +seed=2",
      "+test=small +ready=toggle",
      "+test=small +ready=late",
      "+test=mixed +ready=random +gaps=1 +seed=1",
      "+test=apb",
      "+test=rewrite",
      "+test=write_traffic",
      "+test=reset_core",
      "+test=reset_sweep",
      "+test=stop_mixed +ready=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stream.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "query_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
