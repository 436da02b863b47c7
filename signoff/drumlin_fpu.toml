# ---------------------------------------------------------------------------
# drumlin_fpu.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/drumlin_fpu.limits.toml"
design  = "design.json"

[files]
synth = "build/drumlin_fpu/synth.v"
def   = "build/drumlin_fpu/final.def"
gds   = "build/drumlin_fpu/final.gds"

[[macro]]
name  = "fpu_lane"
lef   = "build/fpu_lane/views/fpu_lane.lef"
gds   = "build/fpu_lane/final.gds"
lib   = { slow = "build/fpu_lane/views/fpu_lane_slow.lib", fast = "build/fpu_lane/views/fpu_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drumlin_fpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drumlin_fpu.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
