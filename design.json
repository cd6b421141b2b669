{
  "top": "fre_top",
  "files": ["rtl/fre_pkg.sv", "rtl/fre_clock_gate.sv", "rtl/fre_sync.sv", "rtl/fre_reset_sync.sv",
            "rtl/fre_tile*.sv", "rtl/fre_ahb_registers.sv", "rtl/fre_control_fanout.sv",
            "rtl/fre_initial_estimate.sv", "rtl/fre_monitor*.sv", "rtl/fre_passthrough_stage.sv",
            "rtl/fre_top*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "fre_top_tb", "files": ["tb/fre_top_tb.sv"], "inc": [], "data": ["tests/cases/top"], "seconds": 6,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload +hclk_phase_ps=370",
                         "+test=ahb +hclk_phase_ps=110",
                         "+test=ahb +hclk_phase_ps=1330",
                         "+test=collisions +hclk_phase_ps=230",
                         "+test=collisions +hclk_phase_ps=1610 +reset_offset_ps=1000",
                         "+test=core_reset +hclk_phase_ps=830",
                         "+test=resets +hclk_phase_ps=470",
                         "+test=resets +hclk_phase_ps=2090 +verilator+rand+reset+2 +verilator+seed+11",
                         "+test=monitor +hclk_phase_ps=290",
                         "+test=midblock +hclk_phase_ps=530",
                         "+test=midblock +hclk_phase_ps=1940"]},
  "spec": "doc/specification.rst",
  "model": "model/fre_model.py",
  "macros": ["fre_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/fre_top/config.mk", "sdc": ["constraints/fre_top_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
