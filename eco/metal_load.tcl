# ---------------------------------------------------------------------------
# metal_load.tcl
# Routed metal-only revision into a database
# ---------------------------------------------------------------------------

# Run in the router's session with METAL_LEFS, METAL_DEF_IN, METAL_DB_OUT and
# METAL_SETTINGS. A DEF does not carry the settings that the router keeps in
# its database, so they are set again from the base's file. Nor does it carry
# the grid's global connection rules: without them, the fill cells that the
# chip-top revision places after its repairs stay off VDD and VSS. The rules
# are those of the top's grid (flow/drumlin_fpu/pdn.tcl); every pin of this
# layout is already connected, so they change nothing here.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
source $::env(METAL_SETTINGS)
write_db $::env(METAL_DB_OUT)
