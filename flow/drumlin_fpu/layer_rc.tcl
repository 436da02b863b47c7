# -----------------------------------------------------------------------------
# layer_rc.tcl
# Resistance of the M8 and M9 power layers
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. set_layer_rc takes resistance per unit length (kohm per um in
# the flow's units), and these are the extraction rules' values for a
# wire of minimum width (0.04 um), about 0.34 ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
