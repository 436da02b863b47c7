# -----------------------------------------------------------------------------
# congestion.tcl
# Channel use and global route estimate of the placed top
# -----------------------------------------------------------------------------

# Run as a stand-alone script on the placed database, with CONGESTION_DB and
# CONGESTION_DIR set. Besides the router's own report it gives the cell
# utilization of each channel, counts the nets that cross each horizontal
# cut of the east channel on the vertical layers, against the vertical
# tracks there, and sorts the congested gcells by region.

source [file join [file dirname [info script]] geometry.tcl]

file mkdir $::env(CONGESTION_DIR)
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# A point belongs to the channel, column gap or lane that holds it
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $geometry::lane_master} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lane_x_min [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 0}]]
set lane_x_max [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
set lane_y_min [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]]
set lane_y_max [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 3}]]

proc region_of {x y} {
  global lanes lane_x_min lane_x_max lane_y_min lane_y_max
  if {$x < $lane_x_min} { return "west channel" }
  if {$x > $lane_x_max} { return "east channel" }
  if {$y < $lane_y_min} { return "south channel" }
  if {$y > $lane_y_max} { return "north channel" }
  set in_row 0
  foreach lane $lanes {
    lassign $lane x_min y_min x_max y_max
    if {$y >= $y_min && $y <= $y_max} {
      set in_row 1
      if {$x >= $x_min && $x <= $x_max} {
        return "over lanes"
      }
    }
  }
  return [expr {$in_row ? "column gaps" : "centre channel"}]
}

# -----------------------------------------------------------------------------
# Channel utilization
# -----------------------------------------------------------------------------

# Cell area over row area in each region, taps and end caps left out
set row_area  [dict create]
set cell_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts [list [$box xMin]]
  foreach x [list $lane_x_min $lane_x_max] {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      lappend cuts $x
    }
  }
  lappend cuts [$box xMax]
  foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
    set region [region_of [expr {($start + $end) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr row_area $region [expr {($end - $start) * ([$box yMax] - [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {ENDCAP WELLTAP CORE_WELLTAP CORE_ENDCAP}
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr cell_area $region [expr {[$master getWidth] * [$master getHeight]}]
}
set square [expr {double([geometry::dbu_per_micron]) ** 2}]
puts [format "%-15s %12s %12s %6s" region "rows um2" "cells um2" util]
dict for {region area} $row_area {
  set cells [expr {[dict exists $cell_area $region] ? [dict get $cell_area $region] : 0}]
  puts [format "%-15s %12.1f %12.1f %5.1f%%" $region [expr {$area / $square}] \
    [expr {$cells / $square}] [expr {100.0 * $cells / $area}]]
}
dict for {region area} $cell_area {
  if {![dict exists $row_area $region]} {
    puts [format "%-15s %12s %12.1f   (cells where no row is)" $region - [expr {$area / $square}]]
  }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Same layers and adjustments as the flow's routing stages
set bottom_layer M2
set top_layer    M7
source [file join [file dirname [info script]] fastroute.tcl]

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_DIR)/congestion.rpt

# -----------------------------------------------------------------------------
# East channel
# -----------------------------------------------------------------------------

set channel_west $lane_x_max
set channel_east [[$block getDieArea] xMax]

# Vertical tracks of each vertical routing layer over the channel
set lowest  [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set vertical_layers {}
set tracks 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"
      || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set count 0
  foreach x [$grid getGridX] {
    if {$x >= $channel_west && $x < $channel_east} {
      incr count
    }
  }
  if {$count > 0} {
    lappend vertical_layers [$layer getName]
    set tracks [expr {$tracks + $count}]
    puts [format "east channel %-3s %4d vertical tracks" [$layer getName] $count]
  }
}

# Guide boxes on vertical layers over the channel, kept as y spans per net
set spans {}
set cuts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $vertical_layers} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east} {
      continue
    }
    lappend spans [list [$net getName] [$box yMin] [$box yMax]]
    dict set cuts [$box yMin] 1
    dict set cuts [$box yMax] 1
  }
}

# Nets whose vertical guides span each guide edge strictly
set busiest_y 0
set busiest 0
foreach y [lsort -integer [dict keys $cuts]] {
  set crossing [dict create]
  foreach span $spans {
    lassign $span name y_min y_max
    if {$y_min < $y && $y < $y_max} {
      dict set crossing $name 1
    }
  }
  if {[dict size $crossing] > $busiest} {
    set busiest [dict size $crossing]
    set busiest_y $y
  }
}

puts [format "east channel from x %s to %s um: busiest horizontal cut at y %s um,\
  %d nets on %s, against %d vertical tracks" \
  [geometry::microns $channel_west] [geometry::microns $channel_east] \
  [geometry::microns $busiest_y] $busiest [join $vertical_layers /] $tracks]

# -----------------------------------------------------------------------------
# Overflow by region
# -----------------------------------------------------------------------------

# Each congested gcell of the router's report counts where its centre lies
set regions [dict create]
set handle [open $::env(CONGESTION_DIR)/congestion.rpt r]
set dbu [geometry::dbu_per_micron]
while {[gets $handle line] >= 0} {
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    dict incr regions [region_of [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
  }
}
close $handle
dict for {region count} $regions {
  puts [format "congested gcells %-15s %6d" $region $count]
}
