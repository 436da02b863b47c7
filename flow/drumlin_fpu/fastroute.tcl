# -----------------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# -----------------------------------------------------------------------------

# M2 carries the cells' pin access and keeps most of the platform's 25%.
# The east channel needs nearly all of its vertical tracks at its busiest
# cut (about 640 wires against 770 tracks), so the vertical layers keep only
# a small reserve. The power straps are counted as obstructions already.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.05

set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
