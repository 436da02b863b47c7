# ---------------------------------------------------------------------------
# patch_paths.tcl
# Slack of the paths through a metal-only patch
# ---------------------------------------------------------------------------

# One corner a session, as sign-off times it: setup at the slow corner and
# hold at the fast one (PATCH_DELAY max or min). The patch's gates are the
# spare cells listed in PATCH_SPARES, and every path through an output of
# one of them is timed. The lanes are read as their timing views.
set name  $::env(PATCH_CHECK)
set check $::env(PATCH_DELAY)

foreach library $::env(PATCH_LIBS) {
    read_liberty $library
}
read_verilog $::env(PATCH_NETLIST)
link_design drumlin_fpu
read_spef $::env(PATCH_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Patch gates
# ---------------------------------------------------------------------------

set pins {}
set handle [open $::env(PATCH_SPARES)]
foreach line [split [read $handle] \n] {
    if {[llength $line] < 3} {
        continue
    }
    set spare [lindex $line 2]
    set found [get_pins -quiet $spare/Y]
    if {[llength $found] == 0} {
        puts "check $name FAIL no output pin Y on $spare"
        exit 1
    }
    lappend pins {*}$found
}
close $handle
if {[llength $pins] == 0} {
    puts "check $name FAIL no patch gate in $::env(PATCH_SPARES)"
    exit 1
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    puts "check $name FAIL no timed path through the patch"
    exit 1
}
set worst ""
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
report_checks -through $pins -path_delay $check -digits 1

set side [dict get {max setup min hold} $check]
puts [format "check %s %s %s slack %.1f ps at worst over %d endpoints through the %d gates of the patch (%s)" \
          $name [expr {$worst >= 0 ? "PASS" : "FAIL"}] $side $worst [llength $ends] [llength $pins] \
          $::env(PATCH_SOURCE)]
exit [expr {$worst >= 0 ? 0 : 1}]
