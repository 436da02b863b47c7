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
  source [file join [file dirname [info script]] cut_resistance.tcl]
  cut_resistance::apply
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} error]} {
  puts "Error: $error"
  exit 1
}
