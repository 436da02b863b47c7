# ---------------------------------------------------------------------------
# macros.tcl
# Register-file macros in two stacks near the north edge
# ---------------------------------------------------------------------------

# The four fakeregfile_64x64 macros stand in two stacks of two, against the
# west and east core edges, below a channel along the north edge. Their
# signal pins are on the master's west edge, so the west stack is mirrored
# (MY) and both stacks face the middle of the lane.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != 4} {
    error "Expected 4 register-file macros, found [dict size $macros]"
}
set macros [lmap name [lsort [dict keys $macros]] { dict get $macros $name }]

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Macro rows start on a multiple of both the row height and the M4 pitch, so
# the rows beside them stay whole and the M4 pins sit on tracks. The die
# starts at 0, and the core margin is itself on that grid (2.16 um).
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch   [[$tech findLayer M4] getPitch]
set grid       [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]

set master [[lindex $macros 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set pitch  [expr {int(ceil(double($height) / $grid)) * $grid}]

set halo    [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set channel [expr {round($::env(LANE_MACRO_NORTH_CHANNEL) * $dbu)}]

set upper_y [expr {(([$core yMax] - $channel - $halo - $height) / $grid) * $grid}]
set lower_y [expr {$upper_y - $pitch}]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# West stack: the first two by name, mirrored. East stack: the other two.
set places [list \
    [list [$core xMin]            $upper_y MY] \
    [list [$core xMin]            $lower_y MY] \
    [list [expr {[$core xMax] - $width}] $upper_y R0] \
    [list [expr {[$core xMax] - $width}] $lower_y R0]]

foreach inst $macros place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Macro %s at %.3f %.3f %s" [$inst getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
