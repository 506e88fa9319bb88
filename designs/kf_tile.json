{
  "top": "kf_tile",
  "files": [
    "rtl/kf_schedule_pkg.sv",
    "rtl/kf_pkg.sv",
    "rtl/kf_mac.sv",
    "rtl/kf_recip_seed.sv",
    "rtl/kf_step.sv",
    "rtl/kf_clock_gate.sv",
    "rtl/kf_tile_context.sv",
    "rtl/kf_tile_control.sv",
    "rtl/kf_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kf_tile_tb",
    "files": ["tb/kf_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/stub_ring.hex", "tests/cases/tile_tracks.hex"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=delayed +seed=3",
      "+test=late +seed=4",
      "+test=credits +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=7",
      "+test=order +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/kf_tile/config.mk", "sdc": ["constraints/kf_tile_func.sdc"]},
  "goal": {"figure": "bench_step_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
