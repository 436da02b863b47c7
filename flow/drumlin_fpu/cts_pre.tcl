# -----------------------------------------------------------------------------
# cts_pre.tcl
# Clock wire estimate and lane clock pins before the tree
# -----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, but the tree is routed on
# M4 and above, mostly M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would put the lanes on a macro tree of their own and
# balance it only coarsely against the channel registers. The lanes' clk
# pins are taken off the clock here, and cts_post.tcl gives them a trunk
# along the centre channel whose latency matches the registers'.
set ::top_lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::top_lane_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 7501 "[llength $::top_lane_clock_pins] lane clock pins taken off the clock."

# The load return registers get a branch of their own after the tree
source [file join [file dirname [info script]] port_clock.tcl]
port_clock::detach
