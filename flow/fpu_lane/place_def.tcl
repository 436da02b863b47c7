# ---------------------------------------------------------------------------
# place_def.tcl
# DEF of the placed lane
# ---------------------------------------------------------------------------

# The open tools and the checks read the placed lane as DEF, since they
# cannot read the router's database.
write_def $::env(RESULTS_DIR)/3_place.def
