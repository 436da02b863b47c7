# ---------------------------------------------------------------------------
# drumlin_fpu_1000_metal.limits.toml
# Specification limits for the metal-only revision, 1.0 GHz grade
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

# The 3% static drop is shared out as 2.0% here and 1.0% in each lane.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------------------
# Port budgets, as the share of the period taken outside the block
# ---------------------------------------------------------------------------

# Issue and credit return
[[timing.port]]
name       = ["iss_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Load return
[[timing.port]]
name       = ["ld_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]

# Store bus and completion
[[timing.port]]
name       = ["st_*", "cmp_*"]
modes      = ["func"]
input_pct  = [0.0, 42.0]
output_pct = [0.0, 42.0]

# APB
[[timing.port]]
name       = ["apb_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Other ports in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Lane multiply-adds a cycle on register operands, from the testbench's
# workload run line 'FIGURE fma_per_cycle'
[[goal]]
figure = "bench_fma_per_cycle"
min    = 8.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die of the top at RTL freeze, 382.05 x 203.04 um: eight lanes at the 50%
# lane utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 77600

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------

# Every cell of the start database stays, in its place and size; the patch
# uses spare cells that the base already holds
[[goal]]
figure = "metal_only_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# Only the patch's own nets are routed again
[[goal]]
figure = "nets_rerouted"
max    = 300
