# ---------------------------------------------------------------------------
# cts_pre.tcl
# Clock wire estimate and macro clock pins before the tree
# ---------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, but the tree is routed on
# M4 and above, mostly M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which costs hold buffers on every macro input. The macros' rclk
# and wclk are taken off the clock here, and cts_post.tcl hangs them on the
# register tree.
set block [ord::get_db_block]
set ::lane_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::lane_macro_clock_pins [list $inst $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins off the clock: [llength $::lane_macro_clock_pins]"
