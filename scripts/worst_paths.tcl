# ---------------------------------------------------------------------------
# worst_paths.tcl
# Worst setup paths of a stage's database
# ---------------------------------------------------------------------------

# Run in the router's session with PATHS_DB, PATHS_LIBS, PATHS_SDC,
# PATHS_REPORT and PATHS_COUNT set. PATHS_SPEF, when given, holds the
# extracted parasitics; otherwise wires are estimated from the placement,
# or from the global route where the database holds one.

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)

# Layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set source "extracted $::env(PATHS_SPEF)"
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL" && [info exists ::env(PATHS_GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
    set source "global route"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}

# The constraints come after the parasitics, so that the port budgets'
# reference register is chosen on the same wires as the paths. The clock is
# taken as built once the database holds a tree.
set tree [expr {[llength [get_cells -quiet -hier clkbuf*]] + [llength [get_cells -quiet -hier cts_*]] > 0}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Summary of each path
# ---------------------------------------------------------------------------

# One line for each endpoint: slack, logic depth, hold buffers on the path,
# and its start and end. Hold buffers are the repair's delay cells and
# buffers named hold*.
set count $::env(PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

set report [open $::env(PATHS_REPORT) w]
puts $report "# [file tail $::env(PATHS_DB)], $::env(PATHS_SDC), $source, tree [expr {$tree ? "built" : "ideal"}]"
puts $report [format "%8s %6s %5s  %s" slack_ps cells hold "startpoint -> endpoint"]
foreach path $paths {
    set cells 0
    set holds 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        set instance [get_property [get_cells -of_objects $pin] full_name]
        if {[string match -nocase *hold* $instance]} {
            incr holds
        }
    }
    puts $report [format "%8.1f %6d %5d  %s -> %s" [get_property $path slack] $cells $holds \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------------
# The worst paths in full
# ---------------------------------------------------------------------------

close $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $::env(PATHS_REPORT)
