{
  "top": "msched_tile",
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
    "rtl/tile/wt_store.sv"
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
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_srst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "msched_tb",
    "files": [
      "rtl/top/clk_gen.sv",
      "rtl/top/gnt_fmt.sv",
      "rtl/top/mod_match.sv",
      "rtl/top/msched_top.sv",
      "rtl/top/rpt_rx.sv",
      "rtl/top/rst_sync.sv",
      "rtl/top/slot_timer.sv",
      "rtl/top/top_csr.sv",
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
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/msched_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/msched_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Two-Stage Clos-Network Switch and Module-First Matching (Rojas-Cessa and Lin)"
    ]
  }
}
