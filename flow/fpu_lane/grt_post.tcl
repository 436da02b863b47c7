# ---------------------------------------------------------------------------
# grt_post.tcl
# Lane timing on global routes after repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] report_lane.tcl]
report_lane $::env(REPORTS_DIR)/5_lane_timing.rpt
