# -----------------------------------------------------------------------------
# place_def.tcl
# DEF of the placed top
# -----------------------------------------------------------------------------

# The open tools and the channel check read the placed top as DEF, since
# they cannot read the router's database.
write_def $::env(RESULTS_DIR)/3_place.def
