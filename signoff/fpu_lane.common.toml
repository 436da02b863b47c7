# ---------------------------------------------------------------------------
# fpu_lane.common.toml
# Sign-off settings of the lane in both grades
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Port budgets of the lane, shares of the period spent in the top
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Slot controls cross the die in DST
[[timing.port]]
name      = ["ctl_valid", "ctl_load", "ctl_ld_slot*", "ctl_wr_addr*", "ctl_neg_prod",
             "ctl_neg_add", "ctl_rnd*", "ctl_byp_*", "ctl_store"]
modes     = ["func"]
input_pct = [0.0, 60.0]

# Read addresses run unregistered into the macros
[[timing.port]]
name      = ["ctl_rd_addr_*", "ctl_rd_en_*"]
modes     = ["func"]
input_pct = [0.0, 55.0]

# Partner operands through the crossbar
[[timing.port]]
name      = ["xop_a_in*", "xop_c_in*"]
modes     = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name       = ["xop_a_out*", "xop_c_out*"]
modes      = ["func"]
output_pct = [0.0, 70.0]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
