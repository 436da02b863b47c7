# ---------------------------------------------------------------------------
# placed_checks.tcl
# Constraint, macro and supply checks of the placed lane
# ---------------------------------------------------------------------------

# Run in the router's session with PLACED_DB, PLACED_LIBS, PLACED_SDC and
# PLACED_MODES set. Every fault is reported before the exit status of 1.

set faults 0

proc fault {message} {
    puts "FAULT: $message"
    incr ::faults
}

proc microns {dbu} {
    format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(PLACED_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Object queries
# ---------------------------------------------------------------------------

# Each pattern of a get_* query in the SDC must match on its own. The
# queries only warn about a pattern that matches nothing, and a list of
# patterns hides one dead entry behind the others, so they are wrapped to
# fail instead. A query with -quiet is left as it is.
set query_options {
    get_ports     {-filter -of_objects}
    get_pins      {-filter -of_objects -hsc}
    get_cells     {-filter -of_objects -hsc}
    get_nets      {-filter -of_objects -hsc}
    get_clocks    {-filter}
    get_lib_cells {-filter -of_objects -hsc}
}

proc checked_query {command valued args} {
    set flags {}
    set patterns {}
    set quiet 0
    set of_objects 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in $valued} {
            if {$word eq "-of_objects"} { set of_objects 1 }
            lappend flags $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            if {$word eq "-quiet"} { set quiet 1 }
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }

    set found [::sta::unchecked_$command {*}$args]
    if {$quiet} {
        return $found
    }
    if {$of_objects || [llength $patterns] == 0} {
        if {[llength $found] == 0} {
            error "$command $args matches nothing"
        }
        return $found
    }
    foreach pattern $patterns {
        if {[llength [::sta::unchecked_$command {*}$flags -quiet [list $pattern]]] == 0} {
            error "$command pattern '$pattern' matches nothing"
        }
    }
    return $found
}

foreach {command valued} $query_options {
    rename ::sta::$command ::sta::unchecked_$command
    proc ::sta::$command {args} "::checked_query $command [list $valued] {*}\$args"
    if {[llength [info commands ::$command]]} {
        rename ::$command {}
    }
    interp alias {} ::$command {} ::sta::$command
}

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# Every mode's SDC must read without error, and check_setup must find no
# input or output without a delay, no register with no clock or with two,
# no unconstrained endpoint and no loop. It returns 1 when it finds nothing.
if {[llength $::env(PLACED_MODES)] == 0} {
    fault "no mode is given"
}
foreach mode $::env(PLACED_MODES) {
    set ::SIGNOFF_MODE $mode
    set_mode $mode
    set read [catch {read_sdc $::env(PLACED_SDC)} message]
    define_scene $mode -mode $mode -liberty $::env(PLACED_LIBS)
    if {$read} {
        fault "mode $mode: constraints: $message"
        continue
    }

    set clean [with_output_to_variable warnings { check_setup }]
    if {$clean != 1 || [string trim $warnings] ne ""} {
        fault "mode $mode: check_setup: [string trim $warnings]"
        check_setup -verbose
    } else {
        puts "Mode $mode: constraints read, check_setup clean"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# A macro must be placed, inside the core, on the manufacturing grid and
# clear of every other instance.
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] == 0} {
    fault "no macro found"
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]

    if {![$macro isPlaced]} {
        fault "macro $name is not placed ([$macro getPlacementStatus])"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name at ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]]) leaves the core"
    }
    foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$corner % $grid != 0} {
            fault "macro $name edge at [microns $corner] is off the [microns $grid] um grid"
            break
        }
    }
}

foreach macro $macros {
    set box [$macro getBBox]
    set covered {}
    foreach other [concat $macros $cells] {
        if {$other ne $macro && [$other isPlaced] && [overlaps $box [$other getBBox]]} {
            lappend covered [$other getName]
        }
    }
    if {[llength $covered]} {
        fault "macro [$macro getName] overlaps [llength $covered] instances: [lrange $covered 0 9]"
    }
}
puts "Macros: [llength $macros] checked"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every power pin must be on VDD and every ground pin on VSS, and each supply
# net must be one connected grid that reaches its block pins.
set supplies {POWER VDD GROUND VSS}

dict for {type name} $supplies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "supply net $name is missing"
        continue
    }
    if {[$net getSigType] ne $type || ![$net isSpecial]} {
        fault "supply net $name is [$net getSigType], special [$net isSpecial]"
    }
    if {[llength [$net getBTerms]] == 0} {
        fault "supply net $name has no block pin"
    }
}

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supplies $type]} {
            continue
        }
        set net [$iterm getNet]
        set want [dict get $supplies $type]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {[incr open_pins] <= 20} {
                set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                fault "[$inst getName]/[[$iterm getMTerm] getName] is on $on, not $want"
            }
        }
    }
}
if {$open_pins > 20} {
    fault "[expr {$open_pins - 20}] more supply pins off their nets"
}

dict for {type name} $supplies {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[catch {check_power_grid -net $name} message] || $message != 1} {
        fault "supply net $name is not one connected grid: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$faults} {
    puts "Placed checks: $faults faults"
    exit 1
}
puts "Placed checks: clean"
