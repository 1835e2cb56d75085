{
  "top": "msched_top",
  "files": [
    "rtl/common/msched_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/accept_tree.sv",
    "rtl/tile/grant_tree.sv",
    "rtl/tile/match_ctl.sv",
    "rtl/tile/max_of_four.sv",
    "rtl/tile/msched_tile.sv",
    "rtl/tile/req_mask.sv",
    "rtl/tile/tile_csr.sv",
    "rtl/tile/wt_store.sv",
    "rtl/top/clk_gen.sv",
    "rtl/top/gnt_fmt.sv",
    "rtl/top/mod_match.sv",
    "rtl/top/msched_top.sv",
    "rtl/top/rpt_rx.sv",
    "rtl/top/rst_sync.sv",
    "rtl/top/slot_timer.sv",
    "rtl/top/top_csr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "msched_tb",
    "files": [
      "tb/msched_tb.sv"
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
      "+test=equal_weights",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=framing",
      "+test=ring_config",
      "+test=consecutive",
      "+test=random",
      "+test=testmode",
      "+test=shift_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msched_model.py",
  "macros": [
    "msched_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/msched_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Two-Stage Clos-Network Switch and Module-First Matching (Rojas-Cessa and Lin)"
    ]
  }
}
