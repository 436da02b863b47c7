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
lib   = { slow = "build/fpu_lane/views/fpu_lane_slow.lib", typical = "build/fpu_lane/views/fpu_lane_typical.lib", fast = "build/fpu_lane/views/fpu_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bump sites on the M9 straps, each rail on a 50 um grid. The VSS sites sit
# 12.5 um east and 25 um north of the VDD sites.
[power]
sources.VDD = [
    ["M9",  19.02,  19.02], ["M9",  69.02,  19.02], ["M9", 119.02,  19.02], ["M9", 169.02,  19.02], ["M9", 219.02,  19.02], ["M9", 269.02,  19.02], ["M9", 319.02,  19.02], ["M9", 369.02,  19.02],
    ["M9",  19.02,  69.02], ["M9",  69.02,  69.02], ["M9", 119.02,  69.02], ["M9", 169.02,  69.02], ["M9", 219.02,  69.02], ["M9", 269.02,  69.02], ["M9", 319.02,  69.02], ["M9", 369.02,  69.02],
    ["M9",  19.02, 119.02], ["M9",  69.02, 119.02], ["M9", 119.02, 119.02], ["M9", 169.02, 119.02], ["M9", 219.02, 119.02], ["M9", 269.02, 119.02], ["M9", 319.02, 119.02], ["M9", 369.02, 119.02],
    ["M9",  19.02, 169.02], ["M9",  69.02, 169.02], ["M9", 119.02, 169.02], ["M9", 169.02, 169.02], ["M9", 219.02, 169.02], ["M9", 269.02, 169.02], ["M9", 319.02, 169.02], ["M9", 369.02, 169.02],
]
sources.VSS = [
    ["M9",  31.52,  44.02], ["M9",  81.52,  44.02], ["M9", 131.52,  44.02], ["M9", 181.52,  44.02], ["M9", 231.52,  44.02], ["M9", 281.52,  44.02], ["M9", 331.52,  44.02],
    ["M9",  31.52,  94.02], ["M9",  81.52,  94.02], ["M9", 131.52,  94.02], ["M9", 181.52,  94.02], ["M9", 231.52,  94.02], ["M9", 281.52,  94.02], ["M9", 331.52,  94.02],
    ["M9",  31.52, 144.02], ["M9",  81.52, 144.02], ["M9", 131.52, 144.02], ["M9", 181.52, 144.02], ["M9", 231.52, 144.02], ["M9", 281.52, 144.02], ["M9", 331.52, 144.02],
    ["M9",  31.52, 194.02], ["M9",  81.52, 194.02], ["M9", 131.52, 194.02], ["M9", 181.52, 194.02], ["M9", 231.52, 194.02], ["M9", 281.52, 194.02], ["M9", 331.52, 194.02],
]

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
