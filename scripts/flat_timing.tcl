# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing and clock skew across both levels
# ---------------------------------------------------------------------------

# One corner a session: setup at the slow corner and hold at the fast one,
# unless FLAT_DELAY names the check. FLAT_MODE selects the mode and
# FLAT_IDEAL_INPUTS=1 takes the data inputs without a driving cell.
set name       $::env(FLAT_CHECK)
set corner     $::env(FLAT_CORNER)
set check      [dict get {slow max typical min fast min} $corner]
if {[info exists ::env(FLAT_DELAY)]} {
    set check $::env(FLAT_DELAY)
}
set skew_limit $::env(FLAT_SKEW_LIMIT)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The top's own nets first, then each copy of the block under its instance
if {$::env(FLAT_SPEF) ne ""} {
    read_spef $::env(FLAT_SPEF)
}

set block_copies {}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance ref_name] eq $::env(FLAT_BLOCK)} {
            lappend block_copies [get_full_name $instance]
        }
    }
    if {[llength $block_copies] == 0} {
        puts "check $name FAIL no copy of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
        exit 1
    }
    foreach path $block_copies {
        read_spef -path $path $::env(FLAT_BLOCK_SPEF)
    }
}
puts "[llength $block_copies] copies of the block with their own parasitics"

# Tie cells and unused outputs have no wires. A copy or a level read without
# its parasitics leaves thousands of drivers bare, which fails the check.
# The outputs of spare cells (spare_g*) are unloaded by design and are not
# counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_drivers]} {
    puts $annotation
    puts "check $name FAIL no parasitic annotation report"
    exit 1
}
set spare_drivers 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S*spare_g\d+_[a-z0-9]+/\S+)\s*$} $line]} {
        incr spare_drivers
    }
}
set bare_drivers [expr {$bare_drivers - $spare_drivers}]
puts "$bare_drivers drivers without parasitics, $spare_drivers outputs of spare cells left out"
set bare_limit [expr {[sta::network_leaf_instance_count] / 100}]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the built tree
set ::SIGNOFF_MODE func
if {[info exists ::env(FLAT_MODE)]} {
    set ::SIGNOFF_MODE $::env(FLAT_MODE)
}
if {[info exists ::env(FLAT_IDEAL_INPUTS)]} {
    set ::IDEAL_INPUTS $::env(FLAT_IDEAL_INPUTS)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set worst    [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total    [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set failing  [sta::endpoint_violation_count $check]
set side     [dict get {max setup min hold} $check]
report_checks -path_delay $check -group_path_count 3 -format end
report_checks -path_delay $check -digits 1

# ---------------------------------------------------------------------------
# Clock arrival at every register of both levels
# ---------------------------------------------------------------------------

# Each register's arrival is taken midway between early and late, so the
# derates cancel. Flops alone are judged. The macros' clock pins are shown
# beside them, and clock gates are no sinks of the trees.
set arrivals [dict create]
set macro_arrivals {}
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "check $name FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        lappend macro_arrivals $arrival
        continue
    }
    if {![get_property $instance is_sequential] || [get_property $instance is_clock_gate]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
    }
    incr registers
}
# FLAT_ARRIVALS names a file that receives every register's arrival, for
# the skew report (scripts/skew_report.py)
if {[info exists ::env(FLAT_ARRIVALS)]} {
    set stream [open $::env(FLAT_ARRIVALS) w]
    dict for {clock entries} $arrivals {
        foreach entry $entries {
            puts $stream [format "%s %.3f %s" $clock [lindex $entry 0] [lindex $entry 1]]
        }
    }
    close $stream
}
if {[llength $macro_arrivals]} {
    puts [format "macros     %6d clock pins from %.1f to %.1f ps, not judged" [llength $macro_arrivals] \
              [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

set skew_worst 0.0
set skew_text {}
dict for {clock entries} $arrivals {
    set sorted [lsort -real -index 0 $entries]
    set first  [lindex $sorted 0]
    set last   [lindex $sorted end]
    set skew   [expr {[lindex $last 0] - [lindex $first 0]}]
    puts [format "%-10s %6d registers, earliest %7.1f ps at %s, latest %7.1f ps at %s, skew %.1f ps" \
              $clock [llength $entries] [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] $skew]
    lappend skew_text [format "%s %.1f ps" $clock $skew]
    set skew_worst [expr {max($skew_worst, $skew)}]
}
if {$registers == 0} {
    puts "check $name FAIL no registers"
    exit 1
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set passed [expr {$worst >= 0 && $skew_worst <= $skew_limit && $bare_drivers <= $bare_limit}]
puts [format "check %s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints, skew %s against %s ps over %d registers, %d drivers without parasitics (%s)" \
          $name [expr {$passed ? "PASS" : "FAIL"}] $side $worst $total $failing \
          [join $skew_text ", "] $skew_limit $registers $bare_drivers $::env(FLAT_SOURCE)]
exit [expr {$passed ? 0 : 1}]
