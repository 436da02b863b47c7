# -----------------------------------------------------------------------------
# route_post_1000.tcl
# Reroute and slew repair on routed wires, 1.0 GHz grade
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_post.tcl]

# -----------------------------------------------------------------------------
# Slew and hold on the routed wires
# -----------------------------------------------------------------------------

# The repair at global route reads some wires short. With its margins of
# 30% and 20%, sign-off still read up to 341.6 ps of slew against the
# 320 ps limit on a repair buffer and on scan enable pins, and a margin of
# 50% buffered 830 nets and slowed detailed routing. Slew and load are
# therefore repaired once more on extracted parasitics, with every other
# cell held, and the nets of the cells that change are routed again, as in
# the chip-top revision.
namespace eval routed_slew {}

proc routed_slew::state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_slew.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_slew.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_slew.spef

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [routed_slew::state $block]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

set_case_analysis 0 [get_ports scan_en]

# Hold is padded at the clock tree step alone. With the spare groups in
# place sign-off read one scan path, u_load.lane_data[136] to
# u_issue.gen_lane[0].addr_c[5]/SI, 8.2 ps short at FF on the routed wires,
# where this session reads 1.4 ps short. The repair's own hold step put 954
# buffers on the 20 ends that this session reads under 5 ps and routed
# 1,630 nets again, so each such end gets a short chain of buffers before
# its pin instead, one for each 7 ps it lacks. The other ends are load
# return inputs under the session's extra input margin and one scan input.
set hold_margin 5.0
set hold_step   7.0
set hold_cells  0
unset_case_analysis [get_ports scan_en]
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  set pin   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
  set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu   [$block getDbUnitsPerMicron]
  set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $place \
      -buffer_name hold_routed -net_name hold_routed
    incr hold_cells
  }
  utl::info FLW 7904 "Hold on routed wires: [get_full_name $pin] at [format %.1f $slack] ps, $count buffers."
}
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 7905 "Hold on routed wires: $hold_cells buffers."

detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires
set changed [dict create]
dict for {name state} [routed_slew::state $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 7903 "Slew and hold repair on routed wires: [dict size $changed] nets routed again."
if {[dict size $changed] > 0} {
  detailed_route {*}$::all_args
  route_repair::run
}
