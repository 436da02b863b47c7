# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ---------------------------------------------------------------------------

# Runs after the first global placement. Each scan_in/scan_out pair gets one
# chain, and each chain one vertical slab of the lane. Inside its slab a
# chain runs north through the western half and back south through the
# eastern half, in bands crossed in alternate directions, so that it starts
# and ends near the scan pins on the south edge. SDFH has QN only, so every
# stage inverts the shifted data.

set block [ord::get_db_block]

# Band height, in rows of the site
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bands of the given height, south to north, alternating
# direction from band to band
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            dict set bits $index $bterm
        }
    }
    lmap index [lsort -integer [dict keys $bits]] { dict get $bits $index }
}

proc net_of {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set inputs  [bus_bits $block scan_in]
set outputs [bus_bits $block scan_out]
set count   [llength $inputs]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set total [llength $flops]

for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set slab  [lrange $flops $first $last]
    set half  [expr {[llength $slab] / 2}]

    set order [concat [serpentine [lrange $slab 0 [expr {$half - 1}]] $band] \
                      [lreverse [serpentine [lrange $slab $half end] $band]]]

    # Scan input to the first flop, each QN to the next SI
    set net [net_of $block [lindex $inputs $chain]]
    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_[incr link]"]
            [$inst findITerm QN] connect $net
        }
    }

    # The scan output leaves its tie cell, which goes once nothing else uses it
    set output [lindex $outputs $chain]
    set tied   [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        set iterms [$tied getITerms]
        if {[llength [$tied getBTerms]] == 0 && [llength $iterms] <= 1} {
            foreach iterm $iterms {
                set driver [$iterm getInst]
                if {1 ni [lmap pin [$driver getITerms] { $pin isInputSignal }]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
    }
    $output connect $net

    puts "Scan chain $chain: [llength $order] flops"
}
