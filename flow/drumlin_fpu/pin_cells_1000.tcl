# -----------------------------------------------------------------------------
# pin_cells_1000.tcl
# Port cell search and output loads, 1.0 GHz grade
# -----------------------------------------------------------------------------

# Sourced right after pin_cells.tcl, whose procedures these replace or add
# to before the port cells are fixed.

namespace eval pin_cells {
  # Farthest a port cell may stand from its pin
  variable max_distance_um 10.0
}

# Rows are counted whole: the lane bands split each row into a west and an
# east piece, and counting pieces halved the rows searched there. A piece
# farther in x from the pin than the limit is passed over, and a best site
# beyond the limit stops the flow.
proc pin_cells::fix {inst bterm spans_name} {
  variable row_reach
  variable max_distance_um
  upvar $spans_name spans
  set block [ord::get_db_block]
  set limit [expr {round($max_distance_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  set pieces [dict create]
  foreach row [$block getRows] {
    dict lappend pieces [[$row getBBox] yMin] $row
  }
  set candidates {}
  dict for {bottom rows} $pieces {
    set row_box [[lindex $rows 0] getBBox]
    lappend candidates [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] $rows]
  }

  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {2 * $row_reach}]] {
    lassign $candidate dy rows
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      break
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if {max([$row_box xMin] - $x, $x - [$row_box xMax], 0) > $limit} {
        continue
      }
      set bottom [$row_box yMin]
      set row_spans [expr {[dict exists $spans $bottom] ? [dict get $spans $bottom] : {}}]
      set found [nearest_in_row $row $row_spans $width $x]
      if {[llength $found] > 0 && ([llength $best] == 0 || $dy + [lindex $found 0] < [lindex $best 0])} {
        set best [list [expr {$dy + [lindex $found 0]}] [lindex $found 1] $row]
      }
    }
  }
  if {[llength $best] == 0 || [lindex $best 0] > $limit} {
    utl::error FLW 7711 "No free site within $max_distance_um um of the pin of [$bterm getName] for [$inst getName]."
  }

  lassign $best distance site row
  set bottom [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $site $bottom
  $inst setPlacementStatus FIRM
  dict lappend spans $bottom [list $site [expr {$site + $width}]]
  return $distance
}

# An output whose pin net also feeds the block (apb_pready) had its port
# buffer left to the placer, 25.69 um from the pin. The block's own loads
# move ahead of the buffer, so that the pin net holds the buffer alone and
# the buffer is fixed at the pin like the others.
proc pin_cells::loads_ahead {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set buffer NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match port_buffer* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$buffer eq "NULL" || [llength $loads] == 0} {
      continue
    }
    set ahead [[$buffer findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $ahead
      incr moved
    }
    utl::info FLW 7713 "[$bterm getName]: [llength $loads] loads of the block moved ahead of [$buffer getName]."
  }
  return $moved
}

pin_cells::loads_ahead
