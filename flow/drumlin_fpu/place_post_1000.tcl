# -----------------------------------------------------------------------------
# place_post_1000.tcl
# Placement tail of the top with spare groups
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_post.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
