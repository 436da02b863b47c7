# -----------------------------------------------------------------------------
# pin_cells.tcl
# Port buffers fixed at their pins
# -----------------------------------------------------------------------------

# A port buffer left to the placer drifted up to 95 um from its pin, and the
# pin net then carried part of the hold delay on the chip's driver. Each is
# placed on the free sites nearest its pin instead, fixed there, and its pin
# net is kept from the repairs, so the block's own cells carry that delay.

namespace eval pin_cells {
  # Rows searched above and below the pin's row
  variable row_reach 40
}

# Spans taken by fixed cells in each row, by the row's bottom edge
proc pin_cells::occupied {block} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Nearest free sites of one row to a point, as {distance x}, or {}. The
# store path's placement, sourced before, gives the span test.
proc pin_cells::nearest_in_row {row spans width x} {
  set box  [$row getBBox]
  set step [$row getSpacing]
  set last [expr {[$box xMax] - $width}]
  if {$last < [$box xMin]} {
    return {}
  }
  set start [expr {[$box xMin] + (max(0, min($x - $width / 2, $last) - [$box xMin]) / $step) * $step}]
  for {set offset 0} {$start - $offset >= [$box xMin] || $start + $offset <= $last} {incr offset $step} {
    foreach site [list [expr {$start - $offset}] [expr {$start + $offset}]] {
      if {$site >= [$box xMin] && $site <= $last
          && [store_registers::span_free $spans $site [expr {$site + $width}]]} {
        return [list [expr {abs($site + $width / 2 - $x)}] $site]
      }
    }
  }
  return {}
}

# Place a cell on the free sites nearest the centre of its pin and fix it
proc pin_cells::fix {inst bterm spans_name} {
  variable row_reach
  upvar $spans_name spans
  set block [ord::get_db_block]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    lappend candidates [list $dy $row]
  }
  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {2 * $row_reach}]] {
    lassign $candidate dy row
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      break
    }
    set bottom [[$row getBBox] yMin]
    set row_spans [expr {[dict exists $spans $bottom] ? [dict get $spans $bottom] : {}}]
    set found [nearest_in_row $row $row_spans $width $x]
    if {[llength $found] > 0 && ([llength $best] == 0 || $dy + [lindex $found 0] < [lindex $best 0])} {
      set best [list [expr {$dy + [lindex $found 0]}] [lindex $found 1] $row]
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 7711 "No free site near the pin of [$bterm getName] for [$inst getName]."
  }

  lassign $best distance site row
  set bottom [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $site $bottom
  $inst setPlacementStatus FIRM
  dict lappend spans $bottom [list $site [expr {$site + $width}]]
  return $distance
}

# The one cell on a port's net, when it is a buffer or an inverter
proc pin_cells::port_cell {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Fix the buffer of every input and the last buffer or inverter of every
# output. The store bus's output drivers stand at their registers and move
# with the pins in the chip-top revision, and the scan chains get their
# port buffers when they are stitched.
proc pin_cells::fix_all {} {
  set block [ord::get_db_block]
  set spans [occupied $block]
  set count 0
  set worst 0
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [string match scan_in* $name]
        || [string match scan_out* $name] || ([string match st_* $name] && [$bterm getIoType] eq "OUTPUT")} {
      continue
    }
    set cell [port_cell $bterm]
    if {$cell eq "NULL" || ([$bterm getIoType] eq "INPUT" && ![string match port_buffer* [$cell getName]])} {
      continue
    }
    set worst [expr {max($worst, [fix $cell $bterm spans])}]
    $net setDoNotTouch 1
    incr count
  }
  utl::info FLW 7712 "Fixed $count port cells at their pins, centres at most\
    [format %.2f [expr {double($worst) / [[ord::get_db_tech] getDbUnitsPerMicron]}]] um from the pin."
}
