# ---------------------------------------------------------------------------
# scan_twin.tcl
# Replace a plain flop by its scan twin
# ---------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold voltage, keeping its name
# and nets, with SE on the given net. SI stays open for the stitching.
proc scan_twin {inst scan_en} {
    set block [ord::get_db_block]
    set plain [[$inst getMaster] getName]
    set twin  [[ord::get_db] findMaster [regsub {^DFFHQN} $plain SDFH]]
    if {$twin eq "NULL"} {
        utl::error FLW 7801 "No scan twin for $plain."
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
    return $scan
}
