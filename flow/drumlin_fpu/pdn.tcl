# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from M9 down to rails and lanes
# -----------------------------------------------------------------------------

# The flow sources this file at its top level, so the grid is built in a
# procedure and its sizes stay out of the flow's variables.

# Lane x positions, in um
proc lane_middles {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set middles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $middles]
}

proc lane_middle {} {
  lindex [lane_middles] 0
}

proc lane_column_pitch {} {
  set middles [lane_middles]
  expr {[lindex $middles 1] - [lindex $middles 0]}
}

proc core_left {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}
}

proc build_top_grid {} {
  # ---------------------------------------------------------------------------
  # Global connections
  # ---------------------------------------------------------------------------

  add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

  # ---------------------------------------------------------------------------
  # Strap sizes
  # ---------------------------------------------------------------------------

  # Channel rails and straps as the platform's standard-cell grid
  set rail_width          0.018
  set rail_pitch          0.54
  set m5_width            0.12
  set m5_spacing          0.072
  set m6_width            0.288
  set m6_spacing          0.096
  set channel_pitch       5.4

  # M7 joins the lanes' M6 pins and the channels' M6 straps to M8. Its
  # straps come in VDD and VSS pairs, eight pairs to a lane column, with a
  # pair over the middle of every lane. Spread evenly on a 10.8 um pitch,
  # the lanes' middles fell alternately near a VDD and a VSS strap, and a
  # lane dropped up to half as far again on the rail whose strap was far.
  # M7's share, the top's only layer across the lanes, stays near 10%.
  set m7_width            0.544
  set m7_spacing          0.856
  set m7_pitch            [expr {[lane_column_pitch] / 8}]
  set m7_offset           [expr {fmod([lane_middle] - ($m7_width + $m7_spacing) / 2 \
                                      - [core_left], $m7_pitch)}]

  # M8 and M9 have about the sheet resistance of M7, so they are laid as
  # close as the deck allows: straps of 1.6 um, the rails alternating at
  # the 1.0 um spacing of wide metal. Each bump pad then covers three
  # straps of its rail.
  set top_width           1.6
  set top_spacing         1.0
  set top_pitch           [expr {2 * ($top_width + $top_spacing)}]

  # Via arrays above M6 need wider cut pitches than the defaults, for the
  # V6 spacing of 45 nm and the V8 spacing rule of the sign-off deck.
  set v6_cut_pitch        0.078
  set v8_cut_pitch        0.114

  # ---------------------------------------------------------------------------
  # Die grid
  # ---------------------------------------------------------------------------

  define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
  add_pdn_stripe -grid {top} -layer {M1} -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid {top} -layer {M2} -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid {top} -layer {M5} -width $m5_width -spacing $m5_spacing \
    -pitch $channel_pitch -offset 0.300
  add_pdn_stripe -grid {top} -layer {M6} -width $m6_width -spacing $m6_spacing \
    -pitch $channel_pitch -offset 0.513
  add_pdn_stripe -grid {top} -layer {M7} -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid {top} -layer {M8} -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset [expr {$top_width / 2}]
  add_pdn_stripe -grid {top} -layer {M9} -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset [expr {$top_width / 2}]

  add_pdn_connect -grid {top} -layers {M1 M2}
  add_pdn_connect -grid {top} -layers {M2 M5}
  add_pdn_connect -grid {top} -layers {M5 M6}
  add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid {top} -layers {M7 M8}
  add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch $v8_cut_pitch

  # ---------------------------------------------------------------------------
  # Lane grid
  # ---------------------------------------------------------------------------

  # The die grid's M7 straps cross each lane and land on its M6 pins
  set lane_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $lane_masters} {
      lappend lane_masters $master
    }
  }

  define_pdn_grid -name {lane} -voltage_domains {CORE} -macro -cells $lane_masters \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_connect -grid {lane} -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

build_top_grid
