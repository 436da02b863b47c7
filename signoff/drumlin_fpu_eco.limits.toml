# ---------------------------------------------------------------------------
# drumlin_fpu_eco.limits.toml
# Port budgets of the chip-top revision
# ---------------------------------------------------------------------------

# Included ahead of the top's locked limits. For each port and key the
# first entry that matches binds, so these replace the base's budgets of
# the same ports and keys and leave the rest to the locked file.

# Load return
[[timing.port]]
name      = ["ld_*"]
modes     = ["func"]
input_pct = [0.0, 48.0]

# st_ready keeps its budget
[[timing.port]]
name      = ["st_ready"]
modes     = ["func"]
input_pct = [0.0, 42.0]

# Store bus and completion
[[timing.port]]
name       = ["st_*", "cmp_*"]
modes      = ["func"]
output_pct = [0.0, 52.0]
