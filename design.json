{
  "top": "fre_top",
  "files": ["rtl/fre_pkg.sv", "rtl/fre_clock_gate.sv", "rtl/fre_sync.sv", "rtl/fre_tile*.sv", "rtl/fre_top*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "fre_top_tb", "files": ["tb/fre_top_tb.sv"], "inc": [], "data": ["tests/cases/top"],
            "seconds": 30, "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/fre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fre_top/config.mk", "sdc": ["constraints/fre_top_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
