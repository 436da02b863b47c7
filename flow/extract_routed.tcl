# ---------------------------------------------------------------------------
# extract_routed.tcl
# Extraction of a routed layout for the repairs on routed wires
# ---------------------------------------------------------------------------

# Run in OpenROAD, one thread, with
#   EXTRACT_LEFS   technology LEF first, then the cells' and macros' LEFs
#   EXTRACT_DEF    routed layout
#   EXTRACT_RULES  extraction rules of the platform
#   EXTRACT_SPEF   output
#   PLATFORM_DIR   platform folder, for the via resistance
# OpenROAD extracts here because the router's own extraction leaves out the
# vias' resistance and reads long wires lighter. On the 1.0 GHz base of run
# 39 it read the scan hop u_load.lane_data[383] to u_load.lane_valid[4]/SI
# at +16.8 ps of hold at FF, where this extraction reads -5.2 ps (+4.0 ps
# without the vias' resistance), as the layout's sign-off did.

if {[catch {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # Via resistance
  # The technology LEF gives the cut layers none. The platform's wire
  # estimates give each via its resistance in kohm (set_layer_rc -via),
  # which is set here in ohm. V9 has no value there and carries only the
  # power grid.
  set rules [file join $::env(PLATFORM_DIR) setRC.tcl]
  set handle [open $rules r]
  set cuts 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "cut layer $name of $rules is not in the technology"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr cuts
    }
  }
  close $handle
  if {$cuts == 0} {
    error "no via resistance found in $rules"
  }
  puts "Via resistance set on $cuts cut layers from $rules"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} error]} {
  puts "Error: $error"
  exit 1
}
