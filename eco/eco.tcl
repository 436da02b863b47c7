# ---------------------------------------------------------------------------
# eco.tcl
# Moved store pins and revised budgets on the routed base
# ---------------------------------------------------------------------------

# Run in the router's own session from the checkout's root, with
#   ECO_BASE_DB     routed base database (6_final.odb)
#   ECO_OUT         folder of the results (6_1_fill.odb, 6_1_fill.sdc)
#   ECO_REPORT      count of the instances added, moved and removed
#   ECO_REPAIR_OPTIONS  options that keep the repairs to failing paths
#   ECO_ROUTED_HOLD 1 to pad hold on the extracted wires alone (1.0 GHz
#                   grade), else hold is repaired on global-route estimates
# and the flow's variables of the top (libraries, cells, layers).

# Hold is repaired to just below 0 ps on the global-route estimates, since
# at 0 the repair still pads the endpoints that meet hold narrowly. The
# routed base holds every path that the revision keeps by 15 ps or more,
# but with a 15 ps margin here the repair put 137 hold buffers on 101 such
# endpoints, which took the setup slack of scan_in[6] from +65.8 to +8.3 ps.
namespace eval eco {
  variable prefix      st_
  variable hold_margin -0.1
  variable changed     [dict create]
  variable clock_nets  [dict create]
  variable routed_hold [expr {[info exists ::env(ECO_ROUTED_HOLD)] && $::env(ECO_ROUTED_HOLD) eq "1"}]
}

# In the 1.0 GHz grade the global-route estimates read 443 hold ends short
# after the pin move (worst -53.6 ps) on the metal-only revision of run 39,
# whose routed wires sign-off read short at one end only (-5.2 ps), and
# the repair put 1,041 buffers on them. There hold is padded once the
# revision is routed, on OpenROAD's extraction, as in the base.
if {$eco::routed_hold} {
  source [file join [file dirname [info script]] .. flow drumlin_fpu routed_hold.tcl]
}

# Master, place and nets of every cell, to find what a repair changed
proc eco::snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# The nets of every cell added, removed, resized, moved or reconnected since
# the snapshot, clock nets aside, are counted as changed by the revision
proc eco::count_changed {block before step} {
  variable changed
  variable clock_nets
  set after [snapshot $block]
  set names [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set names $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set names $net 1
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $name]} {
      continue
    }
    dict set changed $name 1
    incr count
  }
  utl::info FLW 8004 "$step: $count nets changed, [dict size $changed] so far."
}

# ---------------------------------------------------------------------------
# Libraries, base layout and constraints
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# The inputs' extra hold margin of the base's layout is left out: the
# revision repairs only what its own changes cost, and with it the repair
# put 640 hold buffers on input paths that the routed base already held.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(INPUT_HOLD_MARGIN) 0
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Base state, for the count. Fill and decap cells (CORE SPACER) are left
# out, since they are taken out and placed again.
set base [dict create]
set spacers [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  if {[string match CORE_SPACER* [[$inst getMaster] getType]]} {
    dict set spacers [$inst getName] 1
  }
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Every cell between a clock port and the registers, clock gates included,
# is held, and so are the nets they drive.
proc eco::clock_cells {block} {
  set found [dict create]
  set nets {}
  foreach port {clk apb_pclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $found $inst]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      dict set found $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set clock_cells [eco::clock_cells $block]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
utl::info FLW 8001 "[llength $clock_cells] clock cells held."

# Clock nets keep their wires
set eco::clock_nets [dict create]
foreach inst $clock_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set eco::clock_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach port {clk apb_pclk} {
  dict set eco::clock_nets [[[$block findBTerm $port] getNet] getName] 1
}

# ---------------------------------------------------------------------------
# Store pins
# ---------------------------------------------------------------------------

# Each store pin moves down by half the die height, rounded to whole tracks
# of its layer, so the order and spacing stay and every pin stays on a
# track. The wires of the nets on them go. An input's port buffer, fixed at
# the old pin, moves with it, and stops at the relay buffer behind it.
remove_fillers
global_route -start_incremental

set die   [$block getDieArea]
set moved_nets {}
set moved_cells {}
suppress_message PPL 70
foreach bterm [$block getBTerms] {
  if {[string first $eco::prefix [$bterm getName]] != 0} {
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set grid  [$block findTrackGrid $layer]
  set ys    [$grid getGridY]
  set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set shift [expr {int(round(([$die yMax] - [$die yMin]) / 2.0 / $pitch)) * $pitch}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2 - $shift}]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $y]]
  lappend moved_nets [$bterm getNet]

  set net [$bterm getNet]
  while {[$bterm getIoType] eq "INPUT" && $net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]
          || ([$inst getPlacementStatus] ne "PLACED" && ![string match port_buffer* [$inst getName]])} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y - $shift}]
      lappend moved_cells [$inst getName]
      set next [[$inst findITerm Y] getNet]
      lappend moved_nets $next
    }
    set net $next
  }
}
unsuppress_message PPL 70
utl::info FLW 8002 "Store pins moved down by [ord::dbu_to_microns $shift] um with [llength $moved_nets] nets\
  and [llength $moved_cells] cells ($moved_cells)."

foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set eco::changed [$net getName] 1
}
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved_cells} {
    lappend held $inst
  }
}

# Cells of failing paths alone (ECO_REPAIR_OPTIONS): by default the repair
# sized every cell for slack and area together, and resized 880 cells where
# none failed.
set before [eco::snapshot $block]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -sequence size,buffer {*}$::env(ECO_REPAIR_OPTIONS) -verbose
if {!$eco::routed_hold} {
  repair_timing -hold -hold_margin $eco::hold_margin {*}$::env(ECO_REPAIR_OPTIONS) -verbose
}

foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Detailed route, fill and results
# ---------------------------------------------------------------------------

# Every signal net is routed again and the clock nets keep their wires.
# The revision changes far fewer nets (FLW-8004), but routed alone around
# the base's wires they did not close, because the moved store wires need
# most of the vertical tracks at the foot of the store band, where the
# base's own wires stand. Three attempts stopped with 1,283, 4,632 and
# 2,722 violations there.
eco::count_changed $block $before "Repair"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $eco::clock_nets [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt -verbose

# Slew and load are repaired on the new global routes as in the base, with
# the base held: routed without it, two nets came out up to 7 ps over the
# 320 ps slew limit.
estimate_parasitics -global_routing
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
set before [eco::snapshot $block]
source [file join [file dirname [info script]] .. flow drumlin_fpu grt_post.tcl]
eco::count_changed $block $before "Slew repair on global routes"
foreach inst $held {
  $inst setPlacementStatus PLACED
}

file mkdir $::env(REPORTS_DIR)
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$::all_args

# The router left 839 violations in the band of the east channel that the
# moved store wires cross. The base's own reroute of the nets left in
# violation cleared them in one round.
source [file join [file dirname [info script]] .. flow drumlin_fpu route_post.tcl]

# ---------------------------------------------------------------------------
# Slew on the routed wires
# ---------------------------------------------------------------------------

# Detours round the band that the moved wires cross left two nets 85 ps
# over the slew limit at sign-off, which the repair on global routes did
# not see. Slew and load are repaired once more on extracted parasitics,
# the changed nets are routed again, and the reroute step follows.
if {$eco::routed_hold} {
  routed_hold::extract $::env(ECO_OUT)/eco_routed
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT)/eco_routed.spef
  read_spef -corner slow $::env(ECO_OUT)/eco_routed.spef
  read_spef -corner fast $::env(ECO_OUT)/eco_routed.spef
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
# The store port drivers keep their size in the base, and here may grow
# where a moved wire detours (st_data[349] read 336 ps against 320 ps).
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[string first $eco::prefix [$bterm getName]] != 0 || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend port_drivers [$iterm getInst]
    }
  }
}
set before [eco::snapshot $block]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {$eco::routed_hold} {
  routed_hold::pad $block
}
foreach inst $port_drivers {
  $inst setDoNotTouch 1
}
detailed_placement
global_route -end_incremental
eco::count_changed $block $before "Slew repair on extracted wires"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_route {*}$::all_args
source [file join [file dirname [info script]] .. flow drumlin_fpu route_post.tcl]
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Instances added and moved
# ---------------------------------------------------------------------------

set added 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[string match CORE_SPACER* [[$inst getMaster] getType]]} {
    continue
  }
  if {![dict exists $base $name]} {
    incr added
  } elseif {[dict get $base $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $base] {
  if {![dict exists $present $name] && ![dict exists $spacers $name]} {
    incr removed
  }
}
set handle [open $::env(ECO_REPORT) w]
puts $handle "added $added"
puts $handle "moved $moved"
puts $handle "removed $removed"
puts $handle "added_moved_removed [expr {$added + $moved + $removed}]"
puts $handle "nets_changed [dict size $eco::changed]"
close $handle
utl::info FLW 8003 "Instances added $added, moved $moved, removed $removed."
