# ---------------------------------------------------------------------------
# drumlin_fpu_eco.toml
# Sign-off configuration of the chip-top revision
# ---------------------------------------------------------------------------

include = ["signoff/drumlin_fpu_eco.limits.toml", "signoff/drumlin_fpu.limits.toml",
           "signoff/drumlin_fpu.common.toml", "signoff/fpu_lane.macro.toml"]
name    = "drumlin_fpu_eco"
design  = "design.json"

# The base's final netlist is the reference of the equivalence check
[files]
synth = "build/drumlin_fpu/final.v"
def   = "build/drumlin_fpu_eco/final.def"
gds   = "build/drumlin_fpu_eco/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/drumlin_fpu/final.def"
keep   = ["clock_tree", "logic", "pin_order", "outline"]
reason = "the revision moves the store pins and repairs data paths only; lanes, clock tree, logic, pin order and outline are those of the base"

# Instances added or moved, counted from the base
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 1500

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/drumlin_fpu_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/drumlin_fpu_eco.sdc"]
