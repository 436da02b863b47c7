# -----------------------------------------------------------------------------
# pins.tcl
# Top pin placement by interface
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

namespace eval pins {
  # West and east pins alternate between M4 and M6, the horizontal signal
  # layers below the power layers. North and south pins use M5.
  variable side_layers   {M4 M6}
  variable end_layers    {M5}

  # Store pins use M6 alone. The store wires run on M5 and M7 along the
  # east channel, and reach an M6 pin with a single via, which leaves M4
  # at the edge to the channel's own wiring.
  variable store_layers  {M6}

  # Pins stay this far from the die corners
  variable corner_margin 1.0

  # North-edge APB pins, eight M5 tracks apart
  variable apb_tracks    8
}

# -----------------------------------------------------------------------------
# Port queries
# -----------------------------------------------------------------------------

proc pins::sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

# Port order of the netlist's module header. The database keeps ports
# sorted by name, which would put st_byte_en ahead of st_data.
proc pins::declared_ports {} {
  set handle [open $::env(RESULTS_DIR)/1_2_yosys.v r]
  set header ""
  while {[gets $handle line] >= 0} {
    append header " $line"
    if {[regexp "module\\s+$::env(DESIGN_NAME)\\s*\\((\[^)\]*)\\)" $header -> ports]} {
      close $handle
      return [regexp -all -inline {[^\s,]+} $ports]
    }
  }
  close $handle
  utl::error FLW 7101 "No module header of $::env(DESIGN_NAME) in 1_2_yosys.v."
}

# Ports whose names start with prefix: buses in the order that the netlist
# declares them, bits ascending within each bus
proc pins::with_prefix {prefix} {
  set bits [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [sort_key $name] base index
    dict lappend bits $base [list $index $name]
  }
  set ports {}
  foreach base [declared_ports] {
    if {[dict exists $bits $base]} {
      foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
        lappend ports [lindex $entry 1]
      }
    }
  }
  return $ports
}

# -----------------------------------------------------------------------------
# Placement along an edge
# -----------------------------------------------------------------------------

proc pins::layer_tracks {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc pins::snap_to_track {tracks coordinate} {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {int(round(double($coordinate - $origin) / $step))}]
  return [lindex $tracks [expr {max(0, min($index, [llength $tracks] - 1))}]]
}

# Spreads ports evenly from one point of an edge towards another, in
# database units, the first port nearest the start. Layers take turns in
# port order.
proc pins::place_along_edge {ports edge start end layers} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($end - $start) / $count}]

  # Neighbours on one layer stay two tracks apart
  set layer_count [llength $layers]
  set least_step 0.0
  foreach layer $layers {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set least_step [expr {max($least_step, 2.0 * $pitch / $layer_count)}]
  }
  if {$count > 1 && abs($step) < $least_step} {
    utl::error FLW 7102 "$count pins on the $edge edge need\
      [geometry::microns [expr {int($count * $least_step)}]] um,\
      [geometry::microns [expr {int(abs($end - $start))}]] um given."
  }

  foreach layer $layers {
    dict set tracks $layer [layer_tracks $layer]
  }
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set along [snap_to_track [dict get $tracks $layer] \
      [expr {int(round($start + ($index + 0.5) * $step))}]]
    switch $edge {
      west  { set location [list [$die xMin] $along] }
      east  { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
      north { set location [list $along [$die yMax]] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -force_to_die_boundary \
      -location [list [geometry::microns [lindex $location 0]] \
                      [geometry::microns [lindex $location 1]]]
  }
}

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------

proc pins::place_all {} {
  variable side_layers
  variable end_layers
  variable store_layers
  variable corner_margin
  variable apb_tracks

  set plan   [geometry::plan [expr {[geometry::lane_count] / 2}]]
  set margin [geometry::to_dbu $corner_margin]
  lassign [dict get $plan die] die_llx die_lly die_urx die_ury
  set middle_y      [expr {($die_lly + $die_ury) / 2}]
  set middle_x      [expr {($die_llx + $die_urx) / 2}]
  set centre_bottom [expr {[dict get $plan south_row] + [dict get $plan lane_height]}]
  set centre_top    [dict get $plan north_row]

  # Each pin is given on the die edge and moved inward by half its length
  suppress_message PPL 70

  # West edge: clock, reset and issue
  # ---------------------------------

  # The clock enters at the middle of the west edge. Reset and the issue
  # port share the centre channel's height with it, half above and half
  # below.
  set centre_ports [concat rst_n [with_prefix iss_]]
  set above        [expr {[llength $centre_ports] / 2}]
  set below        [expr {[llength $centre_ports] - $above}]
  set pitch        [expr {($centre_top - $centre_bottom) / ([llength $centre_ports] + 1)}]
  set issue_top    [expr {$middle_y + $pitch / 2 + $above * $pitch}]
  set issue_bottom [expr {$middle_y - $pitch / 2 - $below * $pitch}]

  place_along_edge clk west $middle_y $middle_y [lindex $side_layers 0]
  place_along_edge [lrange $centre_ports 0 [expr {$above - 1}]] west \
    [expr {$middle_y + $pitch / 2}] $issue_top $side_layers
  place_along_edge [lrange $centre_ports $above end] west \
    [expr {$middle_y - $pitch / 2}] $issue_bottom $side_layers

  # West edge: load return
  # ----------------------

  # Load return fills the rest of the edge outward from the issue group,
  # the first half running south and the second half north
  set load_ports [with_prefix ld_]
  set half       [expr {[llength $load_ports] / 2}]
  place_along_edge [lrange $load_ports 0 [expr {$half - 1}]] west \
    $issue_bottom [expr {$die_lly + $margin}] $side_layers
  place_along_edge [lrange $load_ports $half end] west \
    $issue_top [expr {$die_ury - $margin}] $side_layers

  # East edge: store bus and completion
  # -----------------------------------

  # The store bus runs south from the north corner over the north half.
  # Its south end stays a south channel's height above the middle, so the
  # same band moved down by half the die height clears the completion pins.
  set completion_band [dict get $plan south_channel]
  place_along_edge [with_prefix st_] east \
    [expr {$die_ury - $margin}] [expr {$middle_y + $completion_band}] $store_layers
  place_along_edge [with_prefix cmp_] east \
    [expr {$die_lly + $margin}] [expr {$die_lly + $completion_band}] $side_layers

  # North and south edges: APB and scan
  # -----------------------------------

  set apb_ports [with_prefix apb_]
  set apb_span  [expr {[llength $apb_ports] * $apb_tracks \
    * [[[ord::get_db_tech] findLayer [lindex $end_layers 0]] getPitch]}]
  place_along_edge $apb_ports north \
    [expr {$middle_x - $apb_span / 2}] [expr {$middle_x + $apb_span / 2}] $end_layers

  # Each chain's input and output sit side by side, west to east in chain
  # order, below the lane column that the chain passes through
  set scan_ports [list scan_en]
  foreach input [with_prefix scan_in] output [with_prefix scan_out] {
    lappend scan_ports $input $output
  }
  place_along_edge $scan_ports south \
    [expr {$die_llx + $margin}] [expr {$die_urx - $margin}] $end_layers

  unsuppress_message PPL 70

  # Every port placed
  # -----------------

  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}
        && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 7103 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
  }
}

pins::place_all
