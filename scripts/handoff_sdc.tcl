# ---------------------------------------------------------------------------
# handoff_sdc.tcl
# One hand-off SDC file read in a plain session
# ---------------------------------------------------------------------------

set sdc $::env(SDC_CHECK_FILE)
if {![file isfile $sdc]} {
    puts "missing $sdc"
    puts "sdc 1 errors 0 warnings"
    exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $::env(SDC_CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $::env(SDC_CHECK_TOP)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The integrator has no sign-off install, so a file that sources another one
# fails here, even where that one exists on this machine.
rename source {}
proc source {args} {
    error "sources [lindex $args end]"
}

utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts -nonewline $messages
set errors   [regexp -all -line {^\[ERROR } $messages]
set warnings [regexp -all -line {^\[WARNING } $messages]
if {$failed} {
    puts $message
    set errors [expr {max($errors, 1)}]
} elseif {[llength [all_clocks]] == 0} {
    puts "no clock defined"
    incr errors
}
puts "sdc $errors errors $warnings warnings"
exit [expr {$errors + $warnings > 0}]
