# ---------------------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for their scan twins
# ---------------------------------------------------------------------------

# Every DFFHQNxN becomes SDFHxN of the same threshold voltage, keeping its
# name and nets, with SE on scan_en. SI stays open until the chains are
# stitched after the first global placement. Flops with an asynchronous set
# or reset (DFFASRHQN) have no scan twin and are left as they are.

set db    [ord::get_db]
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

set swapped 0
foreach inst $flops {
    set plain [[$inst getMaster] getName]
    set twin  [$db findMaster [regsub {^DFFHQN} $plain SDFH]]
    if {$twin eq "NULL"} {
        error "No scan twin for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

puts "Swapped $swapped flops for scan flops"
