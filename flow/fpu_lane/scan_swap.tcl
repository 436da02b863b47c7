# ---------------------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for their scan twins
# ---------------------------------------------------------------------------

# Every DFFHQNxN becomes SDFHxN of the same threshold voltage, keeping its
# name and nets, with SE on scan_en. SI stays open until the chains are
# stitched after the first global placement. Flops with an asynchronous set
# or reset (DFFASRHQN) have no scan twin and are left as they are.

source [file join [file dirname [info script]] .. scan_twin.tcl]

set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    scan_twin $inst $scan_en
}

puts "Swapped [llength $flops] flops for scan flops"
