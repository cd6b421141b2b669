{
  "top": "fre_tile",
  "files": ["rtl/fre_pkg.sv", "rtl/fre_clock_gate.sv", "rtl/fre_tile*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "fre_tile_tb", "files": ["tb/fre_tile_tb.sv"], "inc": [], "data": ["tests/cases/tile"],
            "seconds": 15, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=corners", "+test=tone", "+test=config", "+test=gaps", "+test=reset", "+test=rounding",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
                         "+test=reset +verilator+rand+reset+2 +verilator+seed+17"]},
  "spec": "doc/specification.rst",
  "model": "model/fre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fre_tile/config.mk", "sdc": ["constraints/fre_tile_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
