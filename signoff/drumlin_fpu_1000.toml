# ---------------------------------------------------------------------------
# drumlin_fpu_1000.toml
# Sign-off configuration of the top level, 1.0 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/drumlin_fpu_1000.limits.toml", "signoff/drumlin_fpu.common.toml",
           "signoff/fpu_lane_1000.macro.toml"]
design  = "designs/drumlin_fpu_1000.json"

# The grade's period
[[goal]]
figure = "period_ns"
max    = 1.0

[files]
synth = "build/1000/drumlin_fpu/synth.v"
def   = "build/1000/drumlin_fpu/final.def"
gds   = "build/1000/drumlin_fpu/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drumlin_fpu_1000.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drumlin_fpu_1000.sdc"]
