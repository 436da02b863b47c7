# ---------------------------------------------------------------------------
# fpu_lane.toml
# Sign-off configuration of the lane partition
# ---------------------------------------------------------------------------

include = ["signoff/fpu_lane.limits.toml", "signoff/fpu_lane.common.toml"]
design  = "designs/fpu_lane.json"

[files]
synth = "build/fpu_lane/synth.v"
def   = "build/fpu_lane/final.def"
gds   = "build/fpu_lane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpu_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpu_lane.sdc"]
