# ---------------------------------------------------------------------------
# metal_load.tcl
# Routed metal-only revision into a database
# ---------------------------------------------------------------------------

# Run in the router's session with METAL_LEFS, METAL_DEF_IN, METAL_DB_OUT and
# METAL_SETTINGS. A DEF does not carry the settings that the router keeps in
# its database, so they are set again from the base's file.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
source $::env(METAL_SETTINGS)
write_db $::env(METAL_DB_OUT)
