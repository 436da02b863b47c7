# ---------------------------------------------------------------------------
# pins.tcl
# Lane pin sides and the clock pin
# ---------------------------------------------------------------------------

# The north edge is the inner edge, toward the top's centre channel: it takes
# the crossbar, the controls, the reset and the clock. The south edge takes
# the load, store, flag and scan ports.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc ports_like {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set north [ports_like $block {xop_* ctl_* rst}]
set south [ports_like $block {ld_* st_* flg_* scan_*}]

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

# North pins stay between the two macro stacks, whose pins face that span.
set macro_width 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_width [expr {max($macro_width, [[$inst getMaster] getWidth])}]
    }
}
set halo    [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set inner_x [expr {double([$core xMin] + $macro_width + $halo) / $dbu}]
set outer_x [expr {double([$core xMax] - $macro_width - $halo) / $dbu}]

set_io_pin_constraint -region [format "top:%.3f-%.3f" $inner_x $outer_x] -pin_names $north

# The clock enters at the middle of the north edge
set middle_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set top_y    [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk -layer $::env(LANE_PIN_LAYER) -location [list $middle_x $top_y] \
    -force_to_die_boundary

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

set_io_pin_constraint -region bottom:* -pin_names $south
