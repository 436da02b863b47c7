# ---------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks, port budgets and timing repair behind the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc output_net {inst} {
    [output_iterm $inst] getNet
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Register tree leaves
# ---------------------------------------------------------------------------

# Leaf nets that carry the clock upright and ungated, each with its driver.
# Buffers pass the clock, inverters turn it over and clock gates end a
# branch, whose registers the macros must not share.
set root [$block findNet [lindex $::lane_macro_clock_pins 0 2]]
set queue [list [list $root 0]]
set leaves {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [list [output_net $inst] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend queue [list [output_net $inst] [expr {!$inverted}]]
        } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* $master]} {
            incr registers
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$registers && !$inverted && $driver ne "NULL"} {
        lappend leaves [list $net $driver]
    }
}
if {![llength $leaves]} {
    error "No upright, ungated leaf of the register tree for the macro clocks"
}

# ---------------------------------------------------------------------------
# Macro clock buffers
# ---------------------------------------------------------------------------

# Each macro is clocked by a copy of the nearest leaf driver, fed one level
# above that driver. Its two clock pins load 50 fF, too much for a leaf of
# registers, and the level saved clocks the macro some 30 ps before the
# registers that feed it, which spares hold buffers on its inputs.
set macros {}
foreach entry $::lane_macro_clock_pins {
    lassign $entry inst pin
    dict lappend macros [$inst getName] $pin
}

set count 0
dict for {name pins} $macros {
    set inst [$block findInst $name]
    set halo [[$inst getHalo] xMin]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]

    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver]
        }
    }
    lassign $best distance leaf_net driver
    set parent [[input_iterm $driver] getNet]
    foreach iterm [$parent getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set upper [$iterm getInst]
            if {![string match BUF* [[$upper getMaster] getName]]} {
                error "Clock net [$parent getName] is not driven by a buffer"
            }
            set parent [[input_iterm $upper] getNet]
        }
    }

    # Buffer just outside the halo, on the side of the pins
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $halo + $dbu}]
    } else {
        set x [expr {[$box xMin] - $halo - 2 * $dbu}]
    }

    set buffer [odb::dbInst_create $block [$driver getMaster] "macro_clock_buf_$count"]
    set net    [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [input_iterm $buffer] connect $parent
    [output_iterm $buffer] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    puts [format "Macro %s: clock from %s (%s), beside leaf %s" $name \
              [$buffer getName] [[$driver getMaster] getName] [$leaf_net getName]]
    incr count
}

# ---------------------------------------------------------------------------
# Port budgets against the tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_lane.tcl]
report_lane $::env(REPORTS_DIR)/4_lane_timing.rpt
