{
  "top": "msched_tile",
  "files": [
    "rtl/common/msched_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/ring_node.sv"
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
      "tb/msched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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