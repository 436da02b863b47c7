# -----------------------------------------------------------------------------
# grt_post_1000.tcl
# Setup repair on the global routes, 1.0 GHz grade
# -----------------------------------------------------------------------------

# The flow's own repair at this stage is left out (SKIP_INCREMENTAL_REPAIR),
# because it pads hold against the global routes' estimate. That estimate
# clocks the registers at the foot of the store band about 30 ps later
# against the mean arrival than extraction does, so the 900 MHz grade's
# scan_in[6] path took three buffers (49 ps) here that the routed layout
# did not need. Setup alone is repaired here, and hold keeps the clock tree
# step's repair on placement estimates.
source [file join [file dirname [info script]] grt_post.tcl]

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
