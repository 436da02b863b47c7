# ---------------------------------------------------------------------------
# drumlin_fpu_1000_metal.toml
# Sign-off configuration of the metal-only revision, 1.0 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/drumlin_fpu_1000_metal.limits.toml", "signoff/drumlin_fpu.common.toml",
           "signoff/fpu_lane_1000.macro.toml"]
name    = "drumlin_fpu_1000_metal"
design  = "designs/drumlin_fpu_1000_metal.json"

# The synthesized patched RTL is the reference of the equivalence check
[files]
synth = "build/1000/drumlin_fpu_metal/synth.v"
def   = "build/1000/drumlin_fpu_metal/final.def"
gds   = "build/1000/drumlin_fpu_metal/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The patch uses M2 to M5 and the vias V1 to V4. Every other layer is held.
[frozen]
start  = "build/1000/drumlin_fpu/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "a metal-only change: the patch rewires spare cells of the base and routes its own nets on M2 to M5"

# The grade's period
[[goal]]
figure = "period_ns"
max    = 1.0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drumlin_fpu_1000.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drumlin_fpu_1000.sdc"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# A write decode that takes 0x010 for MODE must fail the bench's APB run
[[fault]]
name  = "metal_id_write_decode"
build = "cp eco/metal/faults/fpu_apb_write_decode.patch eco/metal/fpu_apb.patch && make GRADE=1000 metal-sources"
fails = "bench:run/test=apb"
