# -----------------------------------------------------------------------------
# route_post.tcl
# Reroute of the nets that detailed routing left in violation
# -----------------------------------------------------------------------------

# The store output band of the east channel needs nearly every vertical
# track at its upper end, and the router can stop there with a few hundred
# violations when its count falls too slowly (298 in one run). The nets
# named in its report lose their wires, keep their guides and are routed
# again, up to three times. In that run one round of 179 nets ended with
# none left.

namespace eval route_repair {
  variable rounds 3
}

proc route_repair::violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}

proc route_repair::run {} {
  variable rounds
  set block  [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [violation_nets $report]
    if {[llength $names] == 0} {
      return
    }
    utl::info FLW 7901 "Reroute $round: [llength $names] nets in violation lose their wires."
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$::all_args
  }
  set left [llength [violation_nets $report]]
  if {$left > 0} {
    utl::warn FLW 7902 "$left nets are still in violation after $rounds reroutes."
  }
}

route_repair::run
