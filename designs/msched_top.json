{
  "top": "msched_top",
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
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "msched_tb",
    "files": ["tb/msched_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/msched_model.py",
  "macros": ["msched_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/msched_top.func.sdc"]},
  "goal": {"figure": "bench_grant_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Scalable Two-Stage Clos-Network Switch and Module-First Matching (Rojas-Cessa and Lin)"]}
}
