# -----------------------------------------------------------------------------
# route_post_1000.tcl
# Reroute and slew repair on routed wires, 1.0 GHz grade
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_post.tcl]
source [file join [file dirname [info script]] routed_hold.tcl]

# -----------------------------------------------------------------------------
# Slew and hold on the routed wires
# -----------------------------------------------------------------------------

# The repair at global route reads some wires short. With its margins of
# 30% and 20%, sign-off still read up to 341.6 ps of slew against the
# 320 ps limit on a repair buffer and on scan enable pins, and a margin of
# 50% buffered 830 nets and slowed detailed routing. Slew and load are
# therefore repaired once more on extracted parasitics, with every other
# cell held, and the nets of the cells that change are routed again, as in
# the chip-top revision.
namespace eval routed_slew {}

proc routed_slew::state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

set block [ord::get_db_block]
routed_hold::extract $::env(RESULTS_DIR)/5_2_route_slew

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [routed_slew::state $block]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

set_case_analysis 0 [get_ports scan_en]

# Hold is padded at the clock tree step alone, and here on the extracted
# wires. The repair's own hold step put 954 buffers on the 20 ends that
# this session read under 5 ps and routed 1,630 nets again, so each such
# end gets a short chain of buffers before its pin instead
# (routed_hold::pad). The router's own extraction had read the scan hop
# u_load.lane_data[383] to u_load.lane_valid[4]/SI at +16.8 ps of hold at
# FF in run 39, so it was left unpadded, and sign-off read -5.2 ps there.
routed_hold::pad $block

detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires
set changed [dict create]
dict for {name state} [routed_slew::state $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 7903 "Slew and hold repair on routed wires: [dict size $changed] nets routed again."
if {[dict size $changed] > 0} {
  detailed_route {*}$::all_args
  route_repair::run
}
