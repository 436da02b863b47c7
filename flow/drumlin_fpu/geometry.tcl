# -----------------------------------------------------------------------------
# geometry.tcl
# Top die, channel and lane grid
# -----------------------------------------------------------------------------

namespace eval geometry {
  # Channel widths of the floorplan
  variable channel_width  12.0
  variable column_gap     8.0

  variable lane_master    fpu_lane
}

proc geometry::dbu_per_micron {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc geometry::to_dbu {microns} {
  return [expr {int(round($microns * [dbu_per_micron]))}]
}

proc geometry::microns {dbu} {
  return [format %.3f [expr {double($dbu) / [dbu_per_micron]}]]
}

proc geometry::gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc geometry::lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc geometry::snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# Lane instances, counted by master
proc geometry::lane_count {} {
  variable lane_master
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      incr count
    }
  }
  return $count
}

proc geometry::find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 7003 "No library defines site $name."
}

# Vertical layers that carry the lane's signal pins
proc geometry::lane_pin_layers {master} {
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL" && $layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  return $layers
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die, channel widths and lane origins in database units for a number of
# partner pairs. Each channel is its target rounded down to its grid, so no
# channel comes out wider than the target.
proc geometry::plan {pairs} {
  variable channel_width
  variable column_gap
  variable lane_master

  set master [[ord::get_db] findMaster $lane_master]
  if {$master eq "NULL"} {
    utl::error FLW 7001 "No LEF defines $lane_master."
  }
  set lane_width  [$master getWidth]
  set lane_height [$master getHeight]

  set site [find_site $::env(PLACE_SITE)]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Lane columns sit on the placement sites and on the pitch of the lane's
  # vertical pin layers, so its edge pins land on the top's tracks
  set column_grid $site_width
  foreach layer [lane_pin_layers $master] {
    set column_grid [lcm $column_grid [$layer getPitchX]]
  }

  set channel [to_dbu $channel_width]
  set gap     [to_dbu $column_gap]

  # Columns, west to east
  set west_edge    [snap_down $channel $column_grid]
  set column_pitch [snap_down [expr {$lane_width + $gap}] $column_grid]
  if {$column_pitch < $lane_width} {
    utl::error FLW 7002 "Column grid [microns $column_grid] um leaves no gap between lanes."
  }
  set columns {}
  for {set column 0} {$column < $pairs} {incr column} {
    lappend columns [expr {$west_edge + $column * $column_pitch}]
  }
  set lanes_east [expr {[lindex $columns end] + $lane_width}]
  set die_width  [snap_down [expr {$lanes_east + $channel}] $site_width]

  # Rows, south (secondary) then north (primary)
  set south_row  [snap_down $channel $row_height]
  set north_row  [snap_down [expr {$south_row + $lane_height + $channel}] $row_height]
  set die_height [snap_down [expr {$north_row + $lane_height + $channel}] $row_height]

  return [dict create \
    die            [list 0 0 $die_width $die_height] \
    lane_width     $lane_width \
    lane_height    $lane_height \
    columns        $columns \
    south_row      $south_row \
    north_row      $north_row \
    column_grid    $column_grid \
    west_channel   $west_edge \
    east_channel   [expr {$die_width - $lanes_east}] \
    south_channel  $south_row \
    centre_channel [expr {$north_row - $south_row - $lane_height}] \
    north_channel  [expr {$die_height - $north_row - $lane_height}] \
    column_gap     [expr {$column_pitch - $lane_width}]]
}
