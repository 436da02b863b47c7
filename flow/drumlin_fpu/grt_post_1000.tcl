# -----------------------------------------------------------------------------
# grt_post_1000.tcl
# Setup repair on the global routes, 1.0 GHz grade
# -----------------------------------------------------------------------------

# The flow's own repair at this stage is left out (SKIP_INCREMENTAL_REPAIR),
# and hold is padded at the clock tree step alone, on placement estimates.
# The global routes' estimate reads hold too short: the 900 MHz grade's
# scan_in[6] path took three buffers (49 ps) here that its routed layout
# did not need. The setup repair below pads hold again on its own, since
# the tree has skew on purpose, and ignores a hold margin. The 242 buffers
# it added in an earlier build of this grade each sat on a path with 24 to
# 104 ps of routed hold slack, and one took 38.9 ps from st_ready's worst
# path. The buffers it adds are therefore taken out again.
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

estimate_parasitics -global_routing
global_route -start_incremental
set kept [hold_buffers]
repair_timing -setup -setup_margin 0 -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns 100 -verbose
set added {}
foreach name [hold_buffers] {
  if {$name ni $kept} {
    lappend added $name
  }
}
if {[llength $added] > 0} {
  remove_buffers {*}$added
}
utl::info FLW 7731 "Hold buffers: [llength $kept] from the clock tree step,\
  [llength $added] added by the setup repair and taken out."
detailed_placement
global_route -end_incremental

# Slew and load repair with margins, as in the 900 MHz grade, after the
# setup repair and the buffers taken out, since the setup repair sizes
# every cell again. What the global routes read short is repaired on the
# routed wires (route_post_1000.tcl).
source [file join [file dirname [info script]] grt_post.tcl]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
