# -----------------------------------------------------------------------------
# floorplan.tcl
# Top die sized from the lane outline
# -----------------------------------------------------------------------------

# Sourced ahead of initialize_floorplan, which then reads DIE_AREA and
# CORE_AREA.

source [file join [file dirname [info script]] geometry.tcl]

proc geometry::size_die {} {
  set lanes [lane_count]
  if {$lanes == 0 || $lanes % 2 != 0} {
    utl::error FLW 7011 "The netlist holds $lanes lanes, not two rows of partner pairs."
  }
  set plan [plan [expr {$lanes / 2}]]

  # The core stands one row height inside the die, which keeps the rails
  # along its edge and the straps that end on them inside the die. The
  # margin is a whole number of sites, so the lanes stay on the site grid.
  set margin [[find_site $::env(PLACE_SITE)] getHeight]
  lassign [dict get $plan die] llx lly urx ury
  set die_area  [lmap value [list $llx $lly $urx $ury] {microns $value}]
  set core_area [lmap value [list [expr {$llx + $margin}] [expr {$lly + $margin}] \
                                  [expr {$urx - $margin}] [expr {$ury - $margin}]] {microns $value}]
  set ::env(DIE_AREA)  $die_area
  set ::env(CORE_AREA) $core_area

  utl::info FLW 7012 "Die $die_area um for $lanes lanes of\
    [microns [dict get $plan lane_width]] x [microns [dict get $plan lane_height]] um."
  foreach channel {west east south centre north} {
    utl::info FLW 7013 "[format %-6s $channel] channel [microns [dict get $plan ${channel}_channel]] um"
  }
  utl::info FLW 7014 "column gap     [microns [dict get $plan column_gap]] um"
}

geometry::size_die

# -----------------------------------------------------------------------------
# Cells left out
# -----------------------------------------------------------------------------

# The floorplan step sizes cells for setup before any later step reads the
# dont-use list, so the list is applied here too. Without it the lane took
# 917 INVxp33 and 247 NAND2xp67 and NOR2xp67 cells, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)
