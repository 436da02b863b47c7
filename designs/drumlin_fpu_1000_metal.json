{
  "top": "drumlin_fpu",
  "files": ["build/1000/metal_src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "drumlin_fpu_tb",
    "files": ["build/1000/metal_src/tb/drumlin_fpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=forms", "+test=bypass", "+test=modes",
                 "+test=loads", "+test=stores", "+test=threads", "+test=arith", "+test=apb",
                 "+test=core_reset", "+test=apb_reset",
                 "+test=handshake"]
  },
  "spec": "doc/specification.rst",
  "model": "model/drumlin.py",
  "macros": ["fpu_lane", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/drumlin_fpu/config_1000.mk", "sdc": ["constraints/drumlin_fpu_1000.sdc"]},
  "goal": {"figure": "bench_fma_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IBM PowerPC 440 FPU with complex-arithmetic extensions"]}
}
