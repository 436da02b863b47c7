# ---------------------------------------------------------------------------
# fpu_lane_1000.limits.toml
# Specification limits for the lane partition, 1.0 GHz grade
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 27,000 cells
cells = 54000

# The 3% static drop is shared out as 1.0% here and 2.0% at the top.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The 1.0 GHz grade serves nodes with a 4.0 GHz memory clock (DDR5-8000),
# a quarter of which is the core clock. Every other limit is the 900 MHz
# grade's.

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die of the lane at RTL freeze, 83.646 x 83.700 um, sized for the 50% lane
# utilization
[[goal]]
figure = "die_area_um2"
max    = 7010
