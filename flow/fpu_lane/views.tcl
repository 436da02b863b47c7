# ---------------------------------------------------------------------------
# views.tcl
# Timing view and abstract of the routed lane
# ---------------------------------------------------------------------------

# One corner per session. With two corners loaded, the fast view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(LANE_VIEW_CORNER)
set output $::env(LANE_VIEW_DIR)

foreach lib $::env(LANE_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_VIEW_DB)

# The constraints leave out the driving cells and the scan mode under LANE_VIEW
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEW_SDC)
read_spef $::env(LANE_VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model would hold the source latency too, which the top sets itself
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fpu_lane_$corner -cell_name fpu_lane \
    $output/fpu_lane_$corner.lib

if {[info exists ::env(LANE_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_LEF)
}
