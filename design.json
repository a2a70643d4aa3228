{
  "top": "wacke_dpd",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "mgmt_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "wacke_dpd_tb", "files": ["tb/wacke_dpd_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "plusargs": ["+test=workload"], "timescale": "1ns/1ps"},
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/wacke_dpd.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
