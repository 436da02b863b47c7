{
  "top": "fpu_lane",
  "files": ["rtl/fpu_lane*.v", "rtl/fpu_fma*.v", "rtl/fpu_regfile.v", "rtl/fpu_clock_gate.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "fpu_lane_tb",
    "files": ["tb/fpu_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=vectors", "+test=bypass", "+test=loadstore", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fma.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fpu_lane/config_1000.mk", "sdc": ["constraints/fpu_lane_1000.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
