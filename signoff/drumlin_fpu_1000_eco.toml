# ---------------------------------------------------------------------------
# drumlin_fpu_1000_eco.toml
# Sign-off configuration of the chip-top revision, 1.0 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/drumlin_fpu_eco.limits.toml", "signoff/drumlin_fpu_1000.limits.toml",
           "signoff/drumlin_fpu.common.toml", "signoff/fpu_lane_1000.macro.toml"]
name    = "drumlin_fpu_1000_eco"
design  = "designs/drumlin_fpu_1000_metal.json"

# The revision stands on the metal-only revision, whose final netlist is the
# reference of the equivalence check
[files]
synth = "build/1000/drumlin_fpu_metal/final.v"
def   = "build/1000/drumlin_fpu_eco/final.def"
gds   = "build/1000/drumlin_fpu_eco/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/1000/drumlin_fpu_metal/final.def"
keep   = ["clock_tree", "logic", "pin_order", "outline"]
reason = "the revision moves the store pins and repairs data paths only; lanes, clock tree, logic, pin order and outline are those of the metal-only revision"

# Instances added or moved, counted from the base
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 1500

# The grade's period
[[goal]]
figure = "period_ns"
max    = 1.0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/drumlin_fpu_1000_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/drumlin_fpu_1000_eco.sdc"]
