# -----------------------------------------------------------------------------
# routed_hold.tcl
# Extraction and hold padding on routed wires, 1.0 GHz grade
# -----------------------------------------------------------------------------

# Sourced by the base's repair on routed wires (route_post_1000.tcl) and by
# the chip-top revision of the grade (eco.tcl with ECO_ROUTED_HOLD = 1).
namespace eval routed_hold {
  variable flow_dir [file normalize [file join [file dirname [info script]] ..]]

  # Every end that the extracted wires hold by less than the margin gets a
  # short chain of buffers before its pin, one for each step it lacks. The
  # nets of the new buffers are routed again afterwards, which can move
  # hold by a few ps either way: hence the margin.
  variable margin 5.0
  variable step   7.0
  variable buffer BUFx2_ASAP7_75t_R
  variable limit  1000
}

# The layout is written as DEF and extracted by OpenROAD
# (extract_routed.tcl), with the vias' resistance; both corners read the
# result. STEM names the DEF, SPEF and log.
proc routed_hold::extract {stem} {
  variable flow_dir
  write_def $stem.def
  set ::env(EXTRACT_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF)   $stem.def
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF)  $stem.spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit \
                $flow_dir/extract_routed.tcl > $stem.extract.log 2>@1} error]} {
    utl::error FLW 7913 "Extraction of $stem.def failed: $error (log $stem.extract.log)."
  }
  if {![file exists $stem.spef]} {
    utl::error FLW 7915 "Extraction of $stem.def wrote no $stem.spef (log $stem.extract.log)."
  }
  read_spef -corner slow $stem.spef
  read_spef -corner fast $stem.spef
  utl::info FLW 7914 "Routed wires extracted into $stem.spef."
}

# Hold at the fast corner in both modes (scan enable free). Returns the
# number of buffers inserted; the caller legalizes and routes them.
proc routed_hold::pad {block} {
  variable margin
  variable step
  variable buffer
  variable limit
  set cells 0
  set ends  0
  set dbu   [$block getDbUnitsPerMicron]
  unset_case_analysis [get_ports scan_en]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count $limit -endpoint_path_count 1] {
    set pin   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -buffer_cell $buffer -load_pins $pin -location $place \
        -buffer_name hold_routed -net_name hold_routed
      incr cells
    }
    incr ends
    utl::info FLW 7904 "Hold on routed wires: [get_full_name $pin] at [format %.1f $slack] ps, $count buffers."
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$ends >= $limit} {
    utl::error FLW 7916 "Hold on routed wires: $ends ends under $margin ps, the limit of one round."
  }
  utl::info FLW 7905 "Hold on routed wires: $cells buffers on $ends ends."
  return $cells
}
