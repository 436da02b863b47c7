# -----------------------------------------------------------------------------
# cts_post.tcl
# Lane clock trunk, latency balance and timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

namespace eval lane_clock {
  variable trunk_cell    BUFx12f_ASAP7_75t_R
  variable delay_cell    BUFx4f_ASAP7_75t_R
  variable longest_span  90.0
  variable scene         slow
  variable delay_cells   12
  variable close_enough  10.0
}

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------

# Clock arrival at a pin in the given scene, midway between early and late
proc lane_clock::arrival {pin} {
  variable scene
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 7511 "No clock arrival at $pin."
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency inside the lane from its slow timing view: the mean of the min
# and max clock tree paths at the given slew
proc lane_clock::insertion {master slew} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) "*${master}_slow.lib"]
  set handle [open $view r]
  set text [read $handle]
  close $handle
  regexp {lu_table_template\(template_2\) \{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set slews [split $index ,]
  set sum 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      utl::error FLW 7512 "$view gives no ${kind}_clock_tree_path."
    }
    set values [split $values ,]
    set low 0
    while {$low < [llength $slews] - 2 && [lindex $slews $low+1] < $slew} {
      incr low
    }
    set x0 [lindex $slews $low]
    set x1 [lindex $slews $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$sum / 2.0}]
}

# Mean latency of the lanes' own registers, from the clock source
proc lane_clock::lane_latency {} {
  set total 0.0
  foreach entry $::top_lane_clock_pins {
    set name [lindex $entry 0]
    set pin  [get_pins "[string map {\\ {}} $name]/clk"]
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set total [expr {$total + [arrival $pin] \
      + [insertion $master [get_property $pin slew_max_rise]]}]
  }
  return [expr {$total / [llength $::top_lane_clock_pins]}]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

proc lane_clock::add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers at the mean x of a group of columns, halving the group down to
# one column, whose leaf buffer drives that column's two lane clock pins.
# The branches of each level are equally long, so every lane pin sees the
# same trunk delay.
proc lane_clock::branch {columns input_net y name} {
  variable trunk_cell
  set xs [dict keys $columns]
  set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set net [add_buffer $trunk_cell $name $input_net $x $y]
  if {[llength $xs] == 1} {
    foreach iterm [dict get $columns [lindex $xs 0]] {
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $xs] / 2}]
  branch [dict filter $columns script {x pins} {expr {$x in [lrange $xs 0 $half-1]}}] $net $y ${name}_w
  branch [dict filter $columns script {x pins} {expr {$x in [lrange $xs $half end]}}] $net $y ${name}_e
}

proc lane_clock::build_trunk {} {
  variable trunk_cell
  variable longest_span
  set block [ord::get_db_block]

  # Lane pins by column
  set columns [dict create]
  set ys {}
  foreach entry $::top_lane_clock_pins {
    set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm
    lappend ys $y
  }
  set columns [dict create {*}[lsort -integer -stride 2 -index 0 $columns]]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  # Repeaters from the clock port to the first branch point
  set port [$block findBTerm clk]
  set net  [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set xs [dict keys $columns]
  set first_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set span [geometry::to_dbu $longest_span]
  set repeaters [expr {max(1, int(ceil(double($first_x - $port_x) / $span)) - 1)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$port_x + ($first_x - $port_x) * $index / ($repeaters + 1)}]
    set net [add_buffer $trunk_cell lane_clock_root_$index $net $x $centre_y]
  }

  branch $columns $net $centre_y lane_clock_trunk
  utl::info FLW 7513 "Lane clock trunk with $repeaters repeaters for [dict size $columns] columns."
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Loads of the clock port other than the lane trunk: the roots of the
# register trees
proc lane_clock::register_roots {} {
  set roots {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match lane_clock_* $name] && ![string match clock_balance_lanes_* $name]} {
      lappend roots [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  return $roots
}

proc lane_clock::gap {} {
  variable scene
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk $scene]
  set lanes     [lane_latency]
  utl::info FLW 7514 [format "Mean clock latency at %s: channel registers %.1f ps,\
    lane registers %.1f ps." $scene $registers $lanes]
  return [expr {$lanes - $registers}]
}

# Delay cells go in front of whichever side is early, one at a time, until
# the lanes' registers and the channel registers are close or the gap
# changes sign.
proc lane_clock::balance {} {
  variable delay_cell
  variable delay_cells
  variable close_enough

  set gap [gap]
  for {set count 0} {$count < $delay_cells && abs($gap) > $close_enough} {incr count} {
    if {$gap > 0} {
      insert_buffer -buffer_cell $delay_cell -load_pins [register_roots] \
        -buffer_name clock_balance_registers_$count -net_name clock_balance_registers_net_$count
    } else {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins lane_clock_root_1/A] \
        -buffer_name clock_balance_lanes_$count -net_name clock_balance_lanes_net_$count
    }
    set last $gap
    set gap [gap]
    if {$gap * $last < 0} {
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Trunk, balance and repair
# -----------------------------------------------------------------------------

lane_clock::build_trunk

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
lane_clock::balance
port_clock::balance [port_clock::build]

# Port budgets against the balanced tree
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
