# ---------------------------------------------------------------------------
# floorplan.tcl
# Lane outline sized from the synthesized netlist
# ---------------------------------------------------------------------------

# Sourced ahead of initialize_floorplan. The outline is set through DIE_AREA
# and CORE_AREA, which the floorplan step reads after this hook.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {$cell_area / $::env(LANE_SYNTH_UTILIZATION) + $macro_area}]
set side      [expr {sqrt($core_area)}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Square core, its width on the site grid and its height an even number of
# rows so that the north and south rails carry the same net, which keeps the
# outline alike under the mirroring of the north row of lanes.
set width  [expr {ceil($side / $site_width) * $site_width}]
set height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(LANE_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Lane outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %s" \
          $cell_area $macro_area $width $height $::env(DIE_AREA)]

# ---------------------------------------------------------------------------
# Cells left out
# ---------------------------------------------------------------------------

# The floorplan step sizes cells for setup before any later step reads the
# dont-use list, so the list is applied here too. Without it the lane took
# 917 INVxp33 and 247 NAND2xp67 and NOR2xp67 cells, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)
