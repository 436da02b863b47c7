# ---------------------------------------------------------------------------
# final_report.tcl
# Routed lane timing on extracted parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] report_lane.tcl]
report_lane $::env(REPORTS_DIR)/6_lane_timing.rpt
