{
  "top": "dmap",
  "files": [
    "build/eco1/src/rtl/dmap_sync.sv",
    "build/eco1/src/rtl/dmap_reset_sync.sv",
    "build/eco1/src/rtl/dmap_clock_gate.sv",
    "build/eco1/src/rtl/dmap_sram.sv",
    "build/eco1/src/rtl/dmap_input.sv",
    "build/eco1/src/rtl/dmap_cordic.sv",
    "build/eco1/src/rtl/dmap_slicer.sv",
    "build/eco1/src/rtl/dmap_context.sv",
    "build/eco1/src/rtl/dmap_bank.sv",
    "build/eco1/src/rtl/dmap_lane.sv",
    "build/eco1/src/rtl/dmap_maxlog.sv",
    "build/eco1/src/rtl/dmap_llr.sv",
    "build/eco1/src/rtl/dmap_update_ctrl.sv",
    "build/eco1/src/rtl/dmap_init.sv",
    "build/eco1/src/rtl/dmap_ring_node.sv",
    "build/eco1/src/rtl/dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dmap_tb",
    "files": [
      "build/eco1/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=irregular,same_context +seed=2",
      "+test=reinit_table +seed=4",
      "+test=core_reset,ring_reset +seed=5",
      "+test=both_resets,snapshot_reset +seed=7",
      "+test=settings,extremes +seed=9",
      "+test=fill,ring +seed=11",
      "+test=freeze_burst +seed=13",
      "+test=freeze_gap +seed=14",
      "+test=freeze_init +seed=15",
      "+test=freeze_reset +seed=16",
      "+test=freeze_read,freeze_shift +seed=17"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
