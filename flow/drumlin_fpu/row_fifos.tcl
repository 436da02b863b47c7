# -----------------------------------------------------------------------------
# row_fifos.tcl
# Store FIFO and landed registers fixed by partner pair
# -----------------------------------------------------------------------------

# Sourced ahead of global placement, after store_registers.tcl. Left alone,
# the placer pulls the FIFOs into the centre channel and down the east
# channel, both of which are full of wires already, so their registers are
# fixed over the east ends of the north and south channels.
#
# The entries are grouped by partner pair, not by row. The merge of pair i
# takes doubleword i of both rows, so with the primary row's FIFO at the
# north-east corner and the secondary row's at the south-east, about 256
# FIFO-to-merge wires crossed every cut of the output band, and global
# routing overflowed there (698 nets against 770 vertical tracks at
# y = 107 um). The pairs whose output registers lie in the upper half of the
# band now keep both rows' entries in the north channel and the others in the
# south channel, so no FIFO wire crosses the middle of the band. The busiest
# cut then lies near the top of the band, with about 620 nets.
#
# A landed register sits beside its entries where they are in its own
# row's channel. A doubleword bound for the other corner is landed in the
# centre channel instead, so each of its wires crosses one row of lanes
# straight up or down on M7, which the lanes leave almost free. Every bit
# takes the same x in all three channels.

source [file join [file dirname [info script]] geometry.tcl]

namespace eval row_fifos {
  # The FIFOs start at the middle of the second column from the east
  variable reach_columns 1.5
  variable row_width     64
}

# Registers of one array as a dict of bit to its entries, in entry order
proc row_fifos::bit_entries {array} {
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^u_store\\.${array}\\\[(\\d+)\\\]\\\[(\\d+)\\\]" $name -> entry bit]} {
      dict lappend bits $bit [list $entry $inst]
    }
  }
  dict for {bit entries} $bits {
    dict set bits $bit [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  }
  return $bits
}

# Registers of a one-dimensional array as a dict of bit to register
proc row_fifos::bit_registers {array} {
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^u_store\\.${array}\\\[(\\d+)\\\]" $name -> bit]} {
      dict set bits $bit $inst
    }
  }
  return $bits
}

# Corner of each partner pair, north or south, from the mean height of its
# fixed store output registers against the middle of all of them
proc row_fifos::pair_corners {} {
  variable row_width
  set pair_width [expr {2 * $row_width}]
  set sums  [dict create]
  set total 0.0
  dict for {bit register} [bit_registers head_data] {
    set box  [$register getBBox]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pair [expr {$bit / $pair_width}]
    if {![dict exists $sums $pair]} {
      dict set sums $pair 0.0
    }
    dict set sums $pair [expr {[dict get $sums $pair] + $y}]
    set total [expr {$total + $y}]
  }
  set middle [expr {$total / ([dict size $sums] * $pair_width)}]

  set corners [dict create]
  foreach pair [lsort -integer [dict keys $sums]] {
    set mean [expr {[dict get $sums $pair] / $pair_width}]
    dict set corners $pair [expr {$mean > $middle ? "north" : "south"}]
    utl::info FLW 7403 "Pair $pair: store output registers at mean y\
      [geometry::microns [expr {int($mean)}]] um, FIFO entries in the\
      [dict get $corners $pair] channel."
  }
  return $corners
}

# Rows that span the FIFO's reach within a band, by their bottom edge
proc row_fifos::band_rows {y_min y_max x_min x_max} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_min && [$box yMax] <= $y_max
        && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      dict set rows [$box yMin] $row
    }
  }
  return $rows
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc row_fifos::place {} {
  variable reach_columns
  variable row_width
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # Lane rows and columns as placed, halos included
  set columns {}
  set lanes_east 0
  set tops       {}
  set bottoms    {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $geometry::lane_master} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set halo_y [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    lappend columns [$box xMin]
    lappend tops    [expr {[$box yMax] + $halo_y}]
    lappend bottoms [expr {[$box yMin] - $halo_y}]
    set lanes_east [expr {max($lanes_east, [$box xMax])}]
  }
  set columns [lsort -integer -unique $columns]
  set tops    [lsort -integer -unique $tops]
  set bottoms [lsort -integer -unique $bottoms]
  set column_pitch [expr {[lindex $columns end] - [lindex $columns end-1]}]
  set west [expr {$lanes_east - int($reach_columns * $column_pitch)}]

  set bands [dict create \
    north  [list [lindex $tops end] [$core yMax]] \
    centre [list [lindex $tops 0] [lindex $bottoms end]] \
    south  [list [$core yMin] [lindex $bottoms 0]]]
  set home [dict create primary north secondary south]

  # Registers of each row bit
  set corners [pair_corners]
  set landed  [bit_registers landed_data]
  set entries [dict create \
    primary   [bit_entries primary_row] \
    secondary [bit_entries secondary_row]]
  set row_bits [dict size [dict get $entries primary]]

  # Slots take the row bits of the four groups (row by corner) in turn, so
  # every row of a channel holds a mix of full and nearly empty slots
  set groups [dict create]
  foreach row {primary secondary} offset [list 0 $row_bits] {
    foreach bit [lsort -integer [dict keys [dict get $entries $row]]] {
      set corner [dict get $corners [expr {$bit / $row_width}]]
      dict lappend groups "$row $corner" [list $row $bit [dict get $landed [expr {$offset + $bit}]]]
    }
  }
  set slots {}
  set depth [tcl::mathfunc::max {*}[lmap {key members} $groups {llength $members}]]
  for {set index 0} {$index < $depth} {incr index} {
    foreach key [lsort [dict keys $groups]] {
      set members [dict get $groups $key]
      if {$index < [llength $members]} {
        lappend slots [lindex $members $index]
      }
    }
  }

  # Slots per row, from the rows of an outer channel
  set outer_rows [dict size [band_rows {*}[dict get $bands north] $west $lanes_east]]
  set per_row [expr {int(ceil(double([llength $slots]) / $outer_rows))}]
  set pitch   [expr {($lanes_east - $west) / $per_row}]

  # A landed register left in its own channel had a wire twice as long to
  # the far corner, and the repair buffers on it, which have no place over
  # the lanes, were legalized into the east channel.
  dict for {channel band} $bands {
    lassign $band y_min y_max

    # Rows of the band, and the spans that taps and fixed cells hold in them
    set rows [band_rows $y_min $y_max $west $lanes_east]
    set occupied [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[dict exists $rows [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }

    # Slots fill the rows in turn, spread evenly along each row. Each row
    # starts a quarter pitch further east than the one below, so the slots
    # of neighbouring rows do not line up in columns. Both outer channels
    # count their rows from the lanes outward and give a slot the same x.
    set row_bottoms [lsort -integer [dict keys $rows]]
    if {$channel eq "south"} {
      set row_bottoms [lreverse $row_bottoms]
    }
    set count 0
    for {set index 0} {$index < [llength $slots]} {incr index} {
      lassign [lindex $slots $index] row bit landed_register
      set corner [dict get $corners [expr {$bit / $row_width}]]
      set registers {}
      if {$channel eq "centre"} {
        if {$corner ne [dict get $home $row]} {
          lappend registers $landed_register
        }
      } else {
        if {$corner eq $channel && [dict get $home $row] eq $channel} {
          lappend registers $landed_register
        }
        if {$corner eq $channel} {
          lappend registers {*}[dict get $entries $row $bit]
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set slot_width 0
      foreach register $registers {
        incr slot_width [[$register getMaster] getWidth]
      }

      # A slot near the east end starts far enough west to fit
      set row_index [expr {$index / $per_row}]
      if {$channel eq "centre"} {
        set bottom [lindex $row_bottoms [expr {$index % [llength $row_bottoms]}]]
      } else {
        set bottom [lindex $row_bottoms $row_index]
      }
      set site_row [dict get $rows $bottom]
      set step     [$site_row getSpacing]
      set origin   [lindex [$site_row getOrigin] 0]
      set x [expr {int($west + ($index % $per_row + ($row_index % 4) / 4.0) * $pitch)}]
      set x [expr {min($x, $lanes_east - $slot_width - 4 * $step)}]
      set x [expr {$origin + (($x - $origin) / $step) * $step}]
      foreach register $registers {
        set width [[$register getMaster] getWidth]
        set spans [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
        while {![store_registers::span_free $spans $x [expr {$x + $width}]]} {
          incr x $step
        }
        if {$x + $width > $lanes_east} {
          utl::error FLW 7402 "No room for [$register getName] in its row."
        }
        $register setOrient [$site_row getOrient]
        $register setLocation $x $bottom
        $register setPlacementStatus FIRM
        dict lappend occupied $bottom [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        incr count
      }
    }
    utl::info FLW 7401 "Fixed $count FIFO and landed registers in the $channel channel,\
      x [geometry::microns $west] to [geometry::microns $lanes_east],\
      y [geometry::microns $y_min] to [geometry::microns $y_max] um."
  }
}

row_fifos::place
