# -----------------------------------------------------------------------------
# final_pre.tcl
# Routed top before its final reports and views
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]
