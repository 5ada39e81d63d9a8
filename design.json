{
  "top": "dmap",
  "files": [
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sram.sv",
    "rtl/dmap_input.sv",
    "rtl/dmap_cordic.sv",
    "rtl/dmap_slicer.sv",
    "rtl/dmap_context.sv",
    "rtl/dmap_bank.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_maxlog.sv",
    "rtl/dmap_llr.sv",
    "rtl/dmap_update_ctrl.sv",
    "rtl/dmap_init.sv",
    "rtl/dmap_ring_node.sv",
    "rtl/dmap.sv"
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
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=irregular +seed=2",
      "+test=same_context +seed=3",
      "+test=reinit_table +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=snapshot_reset +seed=8",
      "+test=settings +seed=9",
      "+test=extremes +seed=10",
      "+test=fill +seed=11",
      "+test=ring +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmap_model.py",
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
