# ---------------------------------------------------------------------------
# pin_distances.tcl
# Distance from each pin to its nearest cell
# ---------------------------------------------------------------------------

# Run in the router's session with PIN_DB (a routed top) and PIN_REPORT.
# The report has one line per connected signal pin, then the largest
# distance of each group of ports.
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set handle [open $::env(PIN_REPORT) w]
set worst  [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
        continue
    }
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y

    set nearest {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lassign [centre $box] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {[llength $nearest] == 0 || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$inst getName] [[$inst getMaster] getName]]
        }
    }
    lassign $nearest distance cell master

    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {$name in {clk apb_pclk}} {
        set group clock
    } elseif {[string match st_* $name] && $direction eq "output"} {
        set group store_output
    } else {
        set group $direction
    }
    puts $handle [format "%-16s %-12s %8.2f um  %s (%s)" $name $group $distance $cell $master]
    if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $distance $name $cell]
    }
}

# ---------------------------------------------------------------------------
# Largest distance by group
# ---------------------------------------------------------------------------

foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] distance name cell
    set line [format "largest %-12s %8.2f um  %s to %s" $group $distance $name $cell]
    puts $handle $line
    puts $line
}
close $handle
