# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by location through the lanes
# -----------------------------------------------------------------------------

# Runs after global placement. Chain k = 2c + r serves lane column c (west
# to east) and row r (0 south, 1 north), and the top flops of column slab c
# in the row's half of the die. From scan_in[k] it takes the top flop
# nearest to the port, then both of the lane's chains, then the other top
# flops, and it ends on the top flop nearest to scan_out[k]. In func mode
# the scan ports are timed against their port budgets, and a north lane
# sits 200 um from the south edge, so each port meets a flop close by.
#
# Outside the east channel the flops are taken in narrow columns, up and
# down in turn, so that links run along the channels. In the east channel
# they are taken row by row, west and east in turn, so that a chain crosses
# the channel's busy horizontal cuts only once. SDFH has QN only, so every
# stage inverts the data.

namespace eval top_scan {
  variable columns      4
  variable column_width 5.4
  variable buffer_cell  BUFx2_ASAP7_75t_R
}

proc top_scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order in bands across one axis (0 for columns, 1 for rows)
proc top_scan::serpentine {flops band axis} {
  set keyed {}
  foreach inst $flops {
    set point [centre $inst]
    set across [lindex $point $axis]
    set along  [lindex $point [expr {1 - $axis}]]
    set index  [expr {$across / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$along : $along}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc top_scan::distance {inst x y} {
  lassign [centre $inst] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Turn an order round when its far end lies nearer to the given point
proc top_scan::from_nearer_end {order x y} {
  if {[llength $order] > 1
      && [distance [lindex $order end] $x $y] < [distance [lindex $order 0] $x $y]} {
    return [lreverse $order]
  }
  return $order
}

# Remove from a list, and return, the flop nearest to a port
proc top_scan::take_nearest {list_name bterm} {
  upvar $list_name flops
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set best 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[distance [lindex $flops $index] [$box xMin] [$box yMin]]
        < [distance [lindex $flops $best] [$box xMin] [$box yMin]]} {
      set best $index
    }
  }
  set inst  [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

proc top_scan::east_channel_west {block} {
  set west 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west [expr {max($west, [[$inst getBBox] xMax])}]
    }
  }
  return $west
}

# Split a list sorted by one coordinate into equal parts
proc top_scan::split_even {items parts} {
  set total [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $total / $parts}] \
                                  [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $result
}

proc top_scan::sorted_by {items index} {
  set keyed [lmap inst $items { list [lindex [centre $inst] $index] $inst }]
  lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

proc top_scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Leave a tie net, and remove its tie cell once nothing else uses it
proc top_scan::release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Connect an input pin to a net, releasing what it was tied to
proc top_scan::attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    release $old
  }
  $iterm connect $net
}

proc top_scan::output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A buffer fixed at a scan port's pin and kept through the repairs, as the
# other ports' buffers are
proc top_scan::port_buffer {block bterm input output} {
  variable buffer_cell
  variable spans
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_buffer_$name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  pin_cells::fix $inst $bterm spans
  [$bterm getNet] setDoNotTouch 1
}

proc top_scan::stitch {} {
  variable columns
  variable column_width
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_band [expr {int($column_width * $dbu)}]
  set row_band    [[[lindex [$block getRows] 0] getSite] getHeight]
  set east_west   [east_channel_west $block]

  # Lanes by column and row
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] != 2 * $columns} {
    utl::error FLW 7811 "Expected [expr {2 * $columns}] lanes, found [llength $lanes]."
  }
  set lane_columns [lmap column [split_even [sorted_by $lanes 0] $columns] { sorted_by $column 1 }]

  # Top flops by column slab, then by half of the die
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set slabs [split_even [sorted_by $flops 0] $columns]
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

  for {set column 0} {$column < $columns} {incr column} {
    set halves [list {} {}]
    foreach inst [lindex $slabs $column] {
      set row [expr {[lindex [centre $inst] 1] >= $die_middle}]
      lset halves $row [concat [lindex $halves $row] [list $inst]]
    }

    for {set row 0} {$row < 2} {incr row} {
      set chain [expr {2 * $column + $row}]
      set lane  [lindex $lane_columns $column $row]

      # Scan input through the top flop nearest to it
      set flops [lindex $halves $row]
      set head  [take_nearest flops [$block findBTerm "scan_in\[$chain\]"]]
      set tail  [take_nearest flops [$block findBTerm "scan_out\[$chain\]"]]
      set input [odb::dbNet_create $block port_buffer_net_scan_in_$chain]
      port_buffer $block [$block findBTerm "scan_in\[$chain\]"] [port_net $block "scan_in\[$chain\]"] $input
      attach [$head findITerm SI] $input
      set link 0
      set net [output_net $block [$head findITerm QN] "scan_link_${chain}_[incr link]"]

      # Through both of the lane's chains
      attach [$lane findITerm "scan_in\[0\]"] $net
      set net [output_net $block [$lane findITerm "scan_out\[0\]"] "scan_link_${chain}_[incr link]"]
      attach [$lane findITerm "scan_in\[1\]"] $net
      set lane_output [$lane findITerm "scan_out\[1\]"]
      set net [output_net $block $lane_output "scan_link_${chain}_[incr link]"]

      # Top flops from the lane's scan output onward
      set channels {}
      set east     {}
      foreach inst $flops {
        if {[lindex [centre $inst] 0] > $east_west} {
          lappend east $inst
        } else {
          lappend channels $inst
        }
      }
      set box   [$lane_output getBBox]
      set order [from_nearer_end [serpentine $channels $column_band 0] [$box xMin] [$box yMin]]
      if {[llength $order] > 0} {
        lassign [centre [lindex $order end]] last_x last_y
      } else {
        lassign [list [$box xMin] [$box yMin]] last_x last_y
      }
      set order [concat $order [from_nearer_end [serpentine $east $row_band 1] $last_x $last_y]]
      foreach inst [concat $order [list $tail]] {
        attach [$inst findITerm SI] $net
        set net [output_net $block [$inst findITerm QN] "scan_link_${chain}_[incr link]"]
      }

      # Port buffer to the scan output, which leaves its tie cell
      set output [$block findBTerm "scan_out\[$chain\]"]
      set tied   [$output getNet]
      if {$tied ne "NULL"} {
        $output disconnect
        release $tied
      }
      set pin_net [odb::dbNet_create $block port_buffer_net_[string map {[ _ ] {}} [$output getName]]]
      $output connect $pin_net
      port_buffer $block $output $net $pin_net

      utl::info FLW 7812 "Scan chain $chain: one top flop, [$lane getName], then [expr {[llength $order] + 1}] top flops."
    }
  }
}

source [file join [file dirname [info script]] pin_cells.tcl]
set top_scan::spans [pin_cells::occupied [ord::get_db_block]]
top_scan::stitch
