# ---------------------------------------------------------------------------
# fpu_lane_1000.toml
# Sign-off configuration of the lane, 1.0 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/fpu_lane_1000.limits.toml", "signoff/fpu_lane.common.toml"]
design  = "designs/fpu_lane_1000.json"

# The grade's period
[[goal]]
figure = "period_ns"
max    = 1.0

[files]
synth = "build/1000/fpu_lane/synth.v"
def   = "build/1000/fpu_lane/final.def"
gds   = "build/1000/fpu_lane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpu_lane_1000.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpu_lane_1000.sdc"]
