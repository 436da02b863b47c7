# -----------------------------------------------------------------------------
# views.tcl
# Hand-off views of a routed top revision
# -----------------------------------------------------------------------------

# One corner per session, as for the lane. The mode's constraints are
# written out resolved, so they no longer need the budget script that the
# project's SDC sources.
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DIR)
set name   $::env(VIEW_NAME)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The parasitics come first, so that the budgets' reference register is
# chosen on the routed clock arrivals
read_spef $::env(VIEW_SPEF)

# The chip's own timing gives the ports their drivers, so a timing model
# leaves out the SDC's driving cells; counted, they would add about 25 ps to
# every arc from an input. The written constraints keep them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
if {$corner ne "none"} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
}
read_sdc $::env(VIEW_SDC)
if {$corner ne "none"} {
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
}

set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
if {$corner ne "none"} {
  # The model would hold the source latency too, which the chip sets itself
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name drumlin_fpu $output/${name}_$corner.lib
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
