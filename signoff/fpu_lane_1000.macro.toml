# ---------------------------------------------------------------------------
# fpu_lane_1000.macro.toml
# Lane views of the 1.0 GHz grade for the top
# ---------------------------------------------------------------------------

[[macro]]
name   = "fpu_lane"
report = "build/signoff/fpu_lane_1000/report.json"
lef    = "build/1000/fpu_lane/views/fpu_lane.lef"
gds    = "build/1000/fpu_lane/final.gds"
lib    = { slow = "build/1000/fpu_lane/views/fpu_lane_slow.lib", typical = "build/1000/fpu_lane/views/fpu_lane_typical.lib", fast = "build/1000/fpu_lane/views/fpu_lane_fast.lib" }
