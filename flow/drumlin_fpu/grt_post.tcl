# -----------------------------------------------------------------------------
# grt_post.tcl
# Slew and load repair after the timing repair
# -----------------------------------------------------------------------------

# The flow repairs slew ahead of timing at global route, and the timing
# repair then sizes cells down where paths have room. The inverters that
# drive the store ports, each with about 50 um of wire, came out up to
# 250 ps over the 320 ps slew limit at sign-off, against 85 ps over on the
# global routes. Slew and load are repaired once more here, with margins for
# that difference.
#
# scan_en is held by case analysis in each mode, and the timer then gives
# the nets of its buffer tree no slew, while sign-off times them: 47 scan
# enable pins read up to 457 ps. The case analysis is lifted for this
# repair and set again after it.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
