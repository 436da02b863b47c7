# -----------------------------------------------------------------------------
# lanes.tcl
# Lane placement, halos and column-gap blockages
# -----------------------------------------------------------------------------

# The flow sources this file in its own scope, so the work is done in a
# procedure and leaves the flow's variables alone.

source [file join [file dirname [info script]] geometry.tcl]

proc geometry::place_lanes {} {
  variable lane_master
  set block [ord::get_db_block]

  # ---------------------------------------------------------------------------
  # Lanes by query
  # ---------------------------------------------------------------------------

  # Each lane goes to the column of its partner pair. Primary lanes form
  # the north row, secondary lanes the south row.
  set primary   [dict create]
  set secondary [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {gen_pair\D*(\d+)} $name -> column]} {
      utl::error FLW 7201 "Lane $name has no partner pair index in its name."
    }
    if {[string match *u_primary* $name]} {
      dict set primary $column $inst
    } elseif {[string match *u_secondary* $name]} {
      dict set secondary $column $inst
    } else {
      utl::error FLW 7202 "Lane $name is neither primary nor secondary."
    }
  }

  set columns [lsort -integer [dict keys $primary]]
  if {[llength $columns] == 0 || $columns ne [lsort -integer [dict keys $secondary]]} {
    utl::error FLW 7203 "Primary lanes {[dict keys $primary]} and secondary lanes\
      {[dict keys $secondary]} do not pair up."
  }

  set plan [plan [llength $columns]]
  set die  [$block getDieArea]
  if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [dict get $plan die]} {
    utl::error FLW 7204 "Die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from the\
      planned [dict get $plan die]."
  }

  # ---------------------------------------------------------------------------
  # Placement
  # ---------------------------------------------------------------------------

  # Columns run west to east in partner pair order. The north row is
  # mirrored about the x axis, so both rows turn their inner edge to the
  # centre channel.
  foreach column $columns x [dict get $plan columns] {
    foreach {row orientation y} [list \
        $primary   MX [dict get $plan north_row] \
        $secondary R0 [dict get $plan south_row]] {
      set inst [dict get $row $column]
      place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [microns $x] [microns $y]]
      $inst setPlacementStatus FIRM

      set box [$inst getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
        utl::error FLW 7205 "[$inst getName] landed at [$box xMin] [$box yMin]\
          [$inst getOrient], planned $x $y $orientation."
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Halos and blockages
  # ---------------------------------------------------------------------------

  # Each lane keeps the row halo free of cells, for access to its edge pins.
  # A halo box holds distances from the west, south, east and north edges.
  set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [to_dbu $::env(MACRO_ROWS_HALO_Y)]
  foreach inst [concat [dict values $primary] [dict values $secondary]] {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }

  # The gaps between columns are left to the router, over the full height
  # of each row of lanes. The rows there are cut away as well, which the
  # blockages alone leave standing, so that no tap or end cap goes there.
  set lane_width  [dict get $plan lane_width]
  set lane_height [dict get $plan lane_height]
  set lanes_west  [lindex [dict get $plan columns] 0]
  set lanes_east  [expr {[lindex [dict get $plan columns] end] + $lane_width}]
  set blockages 0
  foreach y [list [dict get $plan south_row] [dict get $plan north_row]] {
    foreach west [lrange [dict get $plan columns] 0 end-1] \
            east [lrange [dict get $plan columns] 1 end] {
      odb::dbBlockage_create $block [expr {$west + $lane_width}] $y $east [expr {$y + $lane_height}]
      incr blockages
    }
    cut_rows_across $lanes_west $lanes_east [expr {$y - $halo_y}] [expr {$y + $lane_height + $halo_y}]
  }
  utl::info FLW 7206 "Placed [expr {2 * [llength $columns]}] lanes and $blockages column-gap blockages."
}

# Removes the span from x_min to x_max of every row that overlaps the band
# from y_min to y_max, keeping the pieces on either side
proc geometry::cut_rows_across {x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_max || [$box yMax] <= $y_min
        || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set y       [lindex [$row getOrigin] 1]
    set pieces  [list [list west [$box xMin] $x_min] [list east $x_max [$box xMax]]]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece side start end
      set sites [expr {($end - $start) / $spacing}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$side $site $start $y $orient HORIZONTAL $sites $spacing
      }
    }
  }
}

geometry::place_lanes
