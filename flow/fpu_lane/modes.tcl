# ---------------------------------------------------------------------------
# modes.tcl
# Lane constraints of one mode, written out resolved
# ---------------------------------------------------------------------------

foreach lib $::env(LANE_MODE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_MODE_DB)

# The parasitics come first, as in sign-off, so that the port budgets count
# from the register nearest the mean arrival of the routed tree.
read_spef $::env(LANE_MODE_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(LANE_MODE)
read_sdc $::env(LANE_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(LANE_MODE_OUT)
