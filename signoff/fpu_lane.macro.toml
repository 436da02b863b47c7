# ---------------------------------------------------------------------------
# fpu_lane.macro.toml
# Lane views of the 900 MHz grade for the top
# ---------------------------------------------------------------------------

[[macro]]
name  = "fpu_lane"
lef   = "build/fpu_lane/views/fpu_lane.lef"
gds   = "build/fpu_lane/final.gds"
lib   = { slow = "build/fpu_lane/views/fpu_lane_slow.lib", typical = "build/fpu_lane/views/fpu_lane_typical.lib", fast = "build/fpu_lane/views/fpu_lane_fast.lib" }
