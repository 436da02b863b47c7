# ---------------------------------------------------------------------------
# drumlin_fpu.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = ["signoff/drumlin_fpu.limits.toml", "signoff/drumlin_fpu.common.toml",
           "signoff/fpu_lane.macro.toml"]
design  = "design.json"

[files]
synth = "build/drumlin_fpu/synth.v"
def   = "build/drumlin_fpu/final.def"
gds   = "build/drumlin_fpu/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drumlin_fpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drumlin_fpu.sdc"]
